# Place and route tool for the layout flow
OPENROAD_EXE = $(shell command -v laypnr)
