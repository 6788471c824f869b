// AXI4-Lite register file
//
// The host side runs on axil_clk and takes one transaction at a time, while
// the settings and the window table sequencer run on core_clk. A request
// reaches the core side as a toggle, which both sides can time because
// axil_clk is gated from core_clk. A write acts on the host edge that first
// samples its response, so a write dropped by a host reset before that edge
// has no effect. Only the host reset clears the host side. While the core is
// in reset it takes no transfer and answers an open one with SLVERR.

module registers #(
  parameter int          NUM_ENGINES = 2,
  parameter logic [7:0]  REVISION = 8'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        axil_phase,

  // Byte offsets and the upper data and strobe bits have no register behind
  // them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        enable,
  output logic [15:0] fade_floor,
  input  logic        busy,
  input  logic        flushing,
  input  logic        in_sweep,
  input  logic [31:0] sweeps,
  input  logic [31:0] short_sweeps,
  input  logic [31:0] long_sweeps,
  input  logic [31:0] dropped_samples,
  input  logic [14:0] reference_valid,

  output logic [1:0]  table_request,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [15:0] table_write_data,
  input  logic [15:0] e0_table_read_data,
  input  logic [15:0] e1_table_read_data,
  input  logic [1:0]  table_done
);

  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [1:0]  DECERR = 2'b11;
  localparam logic [31:0] IDENTIFIER = 32'h4F464452;

  localparam logic [3:0] ID_WORD = 4'd0;
  localparam logic [3:0] CONFIG_WORD = 4'd1;
  localparam logic [3:0] CTRL_WORD = 4'd2;
  localparam logic [3:0] STATUS_WORD = 4'd3;
  localparam logic [3:0] FADE_FLOOR_WORD = 4'd4;
  localparam logic [3:0] SWEEPS_WORD = 4'd5;
  localparam logic [3:0] SHORT_SWEEPS_WORD = 4'd6;
  localparam logic [3:0] LONG_SWEEPS_WORD = 4'd7;
  localparam logic [3:0] DROPPED_SAMPLES_WORD = 4'd8;
  localparam logic [3:0] REFERENCE_VALID_WORD = 4'd9;

  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_READ_DECODE,
    HOST_READ_WAIT,
    HOST_READ_RESPONSE,
    HOST_WRITE_DECODE,
    HOST_WRITE_RESPONSE
  } host_state_t;

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_READ,
    TABLE_WRITE
  } table_state_t;

  host_state_t  host_state;
  table_state_t table_state;

  logic [9:0]  request_word;
  logic [15:0] request_data;
  logic [1:0]  request_strobe;
  logic        request_write;
  logic        request_due;
  logic        request_answered;
  logic        request_toggle;
  logic        request_seen;
  logic        request_new;
  logic        done_toggle;
  logic        done_seen;
  logic        backend_busy;
  logic        core_running;
  logic [1:0]  host_response;

  logic        register_hit;
  logic        window_hit;
  logic [1:0]  decode_response;
  logic [31:0] register_data;
  logic [3:0]  register_word;
  logic        request_writes_ctrl;
  logic        request_writes_fade_floor;

  logic        table_engine;
  logic        table_merge;
  logic [15:0] table_merge_data;
  logic [1:0]  table_merge_strobe;
  logic [15:0] table_captured;
  logic        table_answer;
  logic [15:0] table_result;
  logic [15:0] table_merged;

  // Address decode
  assign register_word = request_word[3:0];
  assign register_hit = (request_word[9:4] == 6'd0) && (register_word <= REFERENCE_VALID_WORD);
  assign window_hit = (request_word[9:8] == 2'b01)
                    || ((request_word[9:8] == 2'b10) && (NUM_ENGINES == 2));
  assign request_writes_ctrl = register_hit && (register_word == CTRL_WORD);
  assign request_writes_fade_floor = register_hit && (register_word == FADE_FLOOR_WORD);

  always_comb begin
    if (register_hit) begin
      decode_response = OKAY;
    end else if (!window_hit) begin
      decode_response = DECERR;
    end else if (enable || busy) begin
      decode_response = SLVERR;
    end else begin
      decode_response = OKAY;
    end
  end

  // Revision field
  // Each bit comes from its own tie pair, so that a metal edit can change it.
  logic [7:0] revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    revision_bit #(
      .VALUE (REVISION[bit_index])
    ) u_bit (
      .value (revision[bit_index])
    );
  end

  always_comb begin
    case (register_word)
      ID_WORD:              register_data = IDENTIFIER;
      CONFIG_WORD:          register_data = {16'd0, revision, 4'd0, 4'(NUM_ENGINES)};
      CTRL_WORD:            register_data = {31'd0, enable};
      STATUS_WORD:          register_data = {29'd0, in_sweep, flushing, busy};
      FADE_FLOOR_WORD:      register_data = {16'd0, fade_floor};
      SWEEPS_WORD:          register_data = sweeps;
      SHORT_SWEEPS_WORD:    register_data = short_sweeps;
      LONG_SWEEPS_WORD:     register_data = long_sweeps;
      DROPPED_SAMPLES_WORD: register_data = dropped_samples;
      REFERENCE_VALID_WORD: register_data = {17'd0, reference_valid};
      default:              register_data = 32'd0;
    endcase
  end

  // Core reset as seen by the host side
  // The core reset asserts asynchronously, so the host side takes it through
  // a synchronizer and never reads the core's registers while it is seen.
  sync_2ff u_sync_core_reset (
    .clk   (clk),
    .rst_n (axil_rst_n),
    .d     (rst_n),
    .q     (core_running)
  );

  assign host_response = core_running ? decode_response : SLVERR;

  // Host side
  // Address and data flops hold the request for the core side and need no
  // reset.
  always_ff @(posedge axil_clk) begin
    if (host_state == HOST_IDLE && s_axil_arready && s_axil_arvalid) begin
      request_write <= 1'b0;
      request_word <= s_axil_araddr[11:2];
    end else if (host_state == HOST_IDLE && s_axil_awready && s_axil_awvalid && s_axil_wvalid) begin
      request_write <= 1'b1;
      request_word <= s_axil_awaddr[11:2];
      request_data <= s_axil_wdata[15:0];
      request_strobe <= s_axil_wstrb[1:0];
    end
  end

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      host_state <= HOST_IDLE;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
      s_axil_rdata <= 32'd0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (s_axil_arready) begin
            s_axil_arready <= 1'b0;
            if (s_axil_arvalid) begin
              host_state <= HOST_READ_DECODE;
            end
          end else if (s_axil_awready) begin
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
            if (s_axil_awvalid && s_axil_wvalid) begin
              host_state <= HOST_WRITE_DECODE;
            end
          end else if (core_running && !backend_busy && s_axil_arvalid) begin
            s_axil_arready <= 1'b1;
          end else if (core_running && !backend_busy && s_axil_awvalid && s_axil_wvalid) begin
            s_axil_awready <= 1'b1;
            s_axil_wready <= 1'b1;
          end
        end

        HOST_READ_DECODE: begin
          if (window_hit && host_response == OKAY) begin
            host_state <= HOST_READ_WAIT;
          end else begin
            s_axil_rvalid <= 1'b1;
            s_axil_rresp <= host_response;
            s_axil_rdata <= (register_hit && core_running) ? register_data : 32'd0;
            host_state <= HOST_READ_RESPONSE;
          end
        end

        // A core reset loses the table read, so the wait ends with SLVERR
        HOST_READ_WAIT: begin
          if (done_toggle != done_seen) begin
            s_axil_rvalid <= 1'b1;
            s_axil_rresp <= OKAY;
            s_axil_rdata <= {16'd0, table_captured};
            host_state <= HOST_READ_RESPONSE;
          end else if (!core_running) begin
            s_axil_rvalid <= 1'b1;
            s_axil_rresp <= SLVERR;
            s_axil_rdata <= 32'd0;
            host_state <= HOST_READ_RESPONSE;
          end
        end

        HOST_READ_RESPONSE: begin
          if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
            s_axil_rdata <= 32'd0;
            host_state <= HOST_IDLE;
          end
        end

        HOST_WRITE_DECODE: begin
          s_axil_bvalid <= 1'b1;
          s_axil_bresp <= host_response;
          host_state <= HOST_WRITE_RESPONSE;
        end

        HOST_WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
            host_state <= HOST_IDLE;
          end
        end

        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  // Request and completion toggles
  // These are cleared by the core reset alone. A host reset must not flip
  // them, or the core side would act on a request that was never made.
  always_ff @(posedge axil_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      done_seen <= done_toggle;
      if (host_state == HOST_READ_DECODE && window_hit && host_response == OKAY) begin
        request_toggle <= ~request_toggle;
      end else if (host_state == HOST_WRITE_DECODE && host_response == OKAY
                   && (window_hit || request_writes_ctrl || request_writes_fade_floor)) begin
        request_toggle <= ~request_toggle;
      end
    end
  end

  // Core side
  // A write is taken up on the core edge that is also a host edge, and acts
  // only if its response is still standing there. A host reset that clears
  // the response earlier thus also cancels the write.
  assign request_new = request_toggle != request_seen;
  assign request_due = request_new & (~request_write | axil_phase) & (table_state == TABLE_IDLE);
  assign request_answered = ~request_write | s_axil_bvalid;
  assign backend_busy = request_new || (table_state != TABLE_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      enable <= 1'b0;
      fade_floor <= 16'd0;
    end else if (request_due) begin
      request_seen <= request_toggle;
      if (request_answered && request_writes_ctrl && request_strobe[0]) begin
        enable <= request_data[0];
      end
      if (request_answered && request_writes_fade_floor && request_strobe[0]) begin
        fade_floor[7:0] <= request_data[7:0];
      end
      if (request_answered && request_writes_fade_floor && request_strobe[1]) begin
        fade_floor[15:8] <= request_data[15:8];
      end
    end
  end

  // Window table sequencer
  // A write with one byte strobe of the entry reads the entry first and
  // merges, because the table has no byte mask at its port.
  assign table_answer = table_engine ? table_done[1] : table_done[0];
  assign table_merged = {table_merge_strobe[1] ? table_merge_data[15:8] : table_result[15:8],
                         table_merge_strobe[0] ? table_merge_data[7:0] : table_result[7:0]};

  always_comb begin
    table_result = table_engine ? e1_table_read_data : e0_table_read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_state <= TABLE_IDLE;
      table_request <= 2'b00;
      table_write <= 1'b0;
      table_address <= 8'd0;
      table_write_data <= 16'd0;
      table_engine <= 1'b0;
      table_merge <= 1'b0;
      table_merge_data <= 16'd0;
      table_merge_strobe <= 2'b00;
      table_captured <= 16'd0;
      done_toggle <= 1'b0;
    end else begin
      table_request <= 2'b00;
      case (table_state)
        TABLE_IDLE: begin
          if (request_due && window_hit && request_answered) begin
            table_engine <= request_word[9];
            table_address <= request_word[7:0];
            table_merge_data <= request_data;
            table_merge_strobe <= request_strobe;
            if (!request_write) begin
              table_write <= 1'b0;
              table_merge <= 1'b0;
              table_request <= request_word[9] ? 2'b10 : 2'b01;
              table_state <= TABLE_READ;
            end else if (request_strobe == 2'b11) begin
              table_write <= 1'b1;
              table_write_data <= request_data;
              table_request <= request_word[9] ? 2'b10 : 2'b01;
              table_state <= TABLE_WRITE;
            end else if (request_strobe != 2'b00) begin
              table_write <= 1'b0;
              table_merge <= 1'b1;
              table_request <= request_word[9] ? 2'b10 : 2'b01;
              table_state <= TABLE_READ;
            end
          end
        end

        TABLE_READ: begin
          if (table_answer) begin
            if (table_merge) begin
              table_write <= 1'b1;
              table_write_data <= table_merged;
              table_request <= table_engine ? 2'b10 : 2'b01;
              table_state <= TABLE_WRITE;
            end else begin
              table_captured <= table_result;
              done_toggle <= ~done_toggle;
              table_state <= TABLE_IDLE;
            end
          end
        end

        TABLE_WRITE: begin
          if (table_answer) begin
            table_write <= 1'b0;
            table_state <= TABLE_IDLE;
          end
        end

        default: begin
          table_state <= TABLE_IDLE;
        end
      endcase
    end
  end

endmodule
