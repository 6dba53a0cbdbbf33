package lpe_editor_pkg;

  localparam int CHANNELS = 4;
  localparam int COUNTERS = 4;
  localparam int COUNTER_BITS = 16;

endpackage
