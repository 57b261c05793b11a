// Shared widths of the predistorter datapath.
package dpd_pkg;

  parameter int ERROR_WIDTH = 6;

  parameter int SAMPLE_WIDTH = 12;
  parameter int GAIN_WIDTH   = 16;
  parameter int DELTA_WIDTH  = 17;
  parameter int STEP_WIDTH   = 4;
  parameter int DITHER_WIDTH = 15;

endpackage
