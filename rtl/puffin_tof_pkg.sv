// Sizes shared by the units of the time-of-flight trigger core.
package puffin_tof_pkg;

  localparam int FIT_LANES = 2;
  localparam int STATIONS = 4;
  localparam int EVENT_BUS_WIDTH = 136;  // 128 data and 8 sideband bits

endpackage
