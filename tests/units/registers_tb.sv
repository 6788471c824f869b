// Register file test: register map, responses, strobes, request order and resets

`timescale 1ns / 1ps

module registers_tb;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic        axil_phase = 1'b0;
  logic        axil_clk;
  logic        core_reset_n;
  logic        axil_reset_core_n;
  logic        target = 1'b0;

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        rready = 1'b0;
  logic        awready [2];
  logic        wready [2];
  logic [1:0]  bresp [2];
  logic        bvalid [2];
  logic        arready [2];
  logic [31:0] rdata [2];
  logic [1:0]  rresp [2];
  logic        rvalid [2];

  logic        enable [2];
  logic [15:0] fade_floor [2];
  logic        busy = 1'b0;
  logic        flushing = 1'b0;
  logic        in_sweep = 1'b0;
  logic [1:0]  table_request [2];
  logic        table_write [2];
  logic [7:0]  table_address [2];
  logic [15:0] table_write_data [2];
  logic [15:0] table_read_data [2][2];
  logic [1:0]  table_done [2];

  always #3.846 core_clk = ~core_clk;

  // Host clock and reset as at the top level
  always @(posedge core_clk) axil_phase <= ~axil_phase;

  clock_gate u_axil_clock_gate (
    .clk         (core_clk),
    .enable      (axil_phase),
    .test_enable (1'b0),
    .gated_clk   (axil_clk)
  );

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (1'b0),
    .rst_n       (core_reset_n)
  );

  sync_2ff u_sync_axil_reset (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (axil_rst_n),
    .q     (axil_reset_core_n)
  );

  // Two register files, with two engines and with one
  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    logic [15:0] window [2][256];
    int          countdown [2] = '{0, 0};

    registers #(
      .NUM_ENGINES (2 - unit)
    ) u_dut (
      .clk                (core_clk),
      .rst_n              (core_reset_n),
      .axil_clk           (axil_clk),
      .axil_rst_n         (core_reset_n & axil_reset_core_n),
      .axil_phase,
      .s_axil_awaddr      (awaddr),
      .s_axil_awvalid     (awvalid && target == 1'(unit)),
      .s_axil_awready     (awready[unit]),
      .s_axil_wdata       (wdata),
      .s_axil_wstrb       (wstrb),
      .s_axil_wvalid      (wvalid && target == 1'(unit)),
      .s_axil_wready      (wready[unit]),
      .s_axil_bresp       (bresp[unit]),
      .s_axil_bvalid      (bvalid[unit]),
      .s_axil_bready      (bready),
      .s_axil_araddr      (araddr),
      .s_axil_arvalid     (arvalid && target == 1'(unit)),
      .s_axil_arready     (arready[unit]),
      .s_axil_rdata       (rdata[unit]),
      .s_axil_rresp       (rresp[unit]),
      .s_axil_rvalid      (rvalid[unit]),
      .s_axil_rready      (rready),
      .enable             (enable[unit]),
      .fade_floor         (fade_floor[unit]),
      .busy,
      .flushing,
      .in_sweep,
      .sweeps             (32'h11111111),
      .short_sweeps       (32'h22222222),
      .long_sweeps        (32'h33333333),
      .dropped_samples    (32'h44444444),
      .reference_valid    (15'h5A5A),
      .table_request      (table_request[unit]),
      .table_write        (table_write[unit]),
      .table_address      (table_address[unit]),
      .table_write_data   (table_write_data[unit]),
      .e0_table_read_data (table_read_data[unit][0]),
      .e1_table_read_data (table_read_data[unit][1]),
      .table_done         (table_done[unit])
    );

    // Engine table ports, answering three cycles after the request
    for (genvar engine = 0; engine < 2; engine++) begin : g_engine
      always @(posedge core_clk) begin
        table_done[unit][engine] <= 1'b0;
        if (table_request[unit][engine]) begin
          countdown[engine] = 3;
        end else if (countdown[engine] != 0) begin
          countdown[engine]--;
          if (countdown[engine] == 0) begin
            table_done[unit][engine] <= 1'b1;
            if (table_write[unit]) begin
              window[engine][table_address[unit]] = table_write_data[unit];
            end else begin
              table_read_data[unit][engine] <= window[engine][table_address[unit]];
            end
          end
        end
      end
    end
  end

  // Host transactions
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input logic [1:0] expected);
    @(posedge axil_clk);
    #0.5;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1'b1;
    wvalid = 1'b1;
    do @(posedge axil_clk); while (!(awready[target] && wready[target]));
    #0.5;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    do @(posedge axil_clk); while (!bvalid[target]);
    if (bresp[target] != expected) $error("write %h: response %b, expected %b", address, bresp[target], expected);
    #0.5;
    bready = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, input logic [31:0] expected_data, input logic [1:0] expected);
    @(posedge axil_clk);
    #0.5;
    araddr = address;
    arvalid = 1'b1;
    do @(posedge axil_clk); while (!arready[target]);
    #0.5;
    arvalid = 1'b0;
    rready = 1'b1;
    do @(posedge axil_clk); while (!rvalid[target]);
    if (rresp[target] != expected || rdata[target] != expected_data) begin
      $error("read %h: %h response %b, expected %h %b", address, rdata[target], rresp[target], expected_data, expected);
    end
    #0.5;
    rready = 1'b0;
  endtask

  // A host reset at each offset from a write's handshake: the write takes
  // effect exactly when its response was seen
  task automatic write_under_host_reset(input int offset, input logic [15:0] value);
    bit answered;
    logic [15:0] previous;
    previous = fade_floor[0];
    @(posedge axil_clk);
    #0.5;
    awaddr = 12'h010;
    wdata = {16'd0, value};
    wstrb = 4'b0011;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b0;
    do @(posedge axil_clk); while (!awready[0]);
    #0.5;
    awvalid = 1'b0;
    wvalid = 1'b0;
    answered = 1'b0;
    fork
      begin
        repeat (offset) @(posedge core_clk);
        #0.5;
        axil_rst_n = 1'b0;
      end
      repeat (6) begin
        @(posedge axil_clk);
        answered |= bvalid[0];
      end
    join
    axil_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    if (bvalid[0] || arready[0] || awready[0]) $error("host side not idle after its reset");
    read(12'h010, {16'd0, answered ? value : previous}, OKAY);
    $display("host reset %0d core cycles after a write's handshake: %s", offset,
             answered ? "answered and applied" : "dropped");
  endtask

  initial begin
    #40;
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);

    // Register map
    read(12'h000, 32'h4F464452, OKAY);
    read(12'h004, 32'h00000002, OKAY);
    read(12'h008, 32'd0, OKAY);
    read(12'h00C, 32'd0, OKAY);
    busy = 1'b1;
    in_sweep = 1'b1;
    read(12'h00C, 32'h00000005, OKAY);
    busy = 1'b0;
    in_sweep = 1'b0;
    read(12'h014, 32'h11111111, OKAY);
    read(12'h018, 32'h22222222, OKAY);
    read(12'h01C, 32'h33333333, OKAY);
    read(12'h020, 32'h44444444, OKAY);
    read(12'h024, 32'h00005A5A, OKAY);
    read(12'h028, 32'd0, DECERR);
    read(12'h3FC, 32'd0, DECERR);
    read(12'hC00, 32'd0, DECERR);
    write(12'h028, 32'hFFFFFFFF, 4'hF, DECERR);

    // Settings and byte strobes
    write(12'h010, 32'h0000ABCD, 4'b0001, OKAY);
    read(12'h010, 32'h000000CD, OKAY);
    write(12'h010, 32'h0000ABCD, 4'b0010, OKAY);
    read(12'h010, 32'h0000ABCD, OKAY);
    write(12'h000, 32'h0, 4'hF, OKAY);
    read(12'h000, 32'h4F464452, OKAY);
    write(12'h008, 32'h1, 4'b0000, OKAY);
    read(12'h008, 32'd0, OKAY);
    write(12'h008, 32'h1, 4'b0001, OKAY);
    read(12'h008, 32'd1, OKAY);
    if (!enable[0]) $error("enable not set");

    // Window tables are refused while enabled or busy
    write(12'h404, 32'h1111, 4'hF, SLVERR);
    read(12'h404, 32'd0, SLVERR);
    write(12'h008, 32'h0, 4'hF, OKAY);
    busy = 1'b1;
    write(12'h808, 32'h2222, 4'hF, SLVERR);
    busy = 1'b0;

    // Window tables while idle, with a one-byte write merged into the entry
    write(12'h404, 32'hFFFF1234, 4'hF, OKAY);
    write(12'h808, 32'h00005678, 4'hF, OKAY);
    write(12'h404, 32'h0000AB00, 4'b0010, OKAY);
    read(12'h404, 32'h0000AB34, OKAY);
    read(12'h808, 32'h00005678, OKAY);

    // One engine: CONFIG and a DECERR on engine 1's table
    target = 1'b1;
    read(12'h004, 32'h00000001, OKAY);
    read(12'h808, 32'd0, DECERR);
    write(12'h404, 32'h4321, 4'hF, OKAY);
    read(12'h404, 32'h4321, OKAY);
    target = 1'b0;

    // A read and a write waiting together: the read goes first and sees the old value
    @(posedge axil_clk);
    #0.5;
    araddr = 12'h010;
    arvalid = 1'b1;
    awaddr = 12'h010;
    wdata = 32'h00005555;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    rready = 1'b1;
    bready = 1'b1;
    do @(posedge axil_clk); while (!arready[0]);
    if (awready[0]) $error("write taken with the read");
    #0.5;
    arvalid = 1'b0;
    do @(posedge axil_clk); while (!rvalid[0]);
    if (rdata[0] != 32'h0000ABCD) $error("read after write %h", rdata[0]);
    do @(posedge axil_clk); while (!awready[0]);
    #0.5;
    awvalid = 1'b0;
    wvalid = 1'b0;
    do @(posedge axil_clk); while (!bvalid[0]);
    #0.5;
    rready = 1'b0;
    bready = 1'b0;
    read(12'h010, 32'h00005555, OKAY);

    // Host reset at every offset from a write's handshake
    for (int offset = 0; offset < 6; offset++) begin
      write_under_host_reset(offset, 16'(16'h1000 + offset));
    end

    // Core reset in a transfer: every ready and valid falls at once
    write(12'h008, 32'h1, 4'hF, OKAY);
    @(posedge axil_clk);
    #0.5;
    araddr = 12'h000;
    arvalid = 1'b1;
    @(posedge axil_clk);
    #1.0;
    core_rst_n = 1'b0;
    #0.1;
    if (arready[0] || awready[0] || wready[0] || bvalid[0] || rvalid[0] || enable[0]) begin
      $error("outputs or settings not cleared by the core reset");
    end
    #30;
    core_rst_n = 1'b1;
    arvalid = 1'b0;
    read(12'h008, 32'd0, OKAY);
    read(12'h010, 32'd0, OKAY);
    read(12'h404, 32'h0000AB34, OKAY);

    $display("registers_tb done");
    $finish;
  end

endmodule
