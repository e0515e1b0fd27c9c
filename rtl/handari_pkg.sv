// Handari-CORR shared sizes

package handari_pkg;

  // Window and lanes
  localparam int LANES = 56;
  localparam int LANE_INDEX_BITS = 7;

  // Pass shape
  localparam int SEGMENT_SAMPLES = 256;
  localparam int SEGMENTS = 8;
  localparam int PASS_SAMPLES = SEGMENT_SAMPLES * SEGMENTS;
  localparam int CELLS = 12;

  // Arithmetic widths
  localparam int SAMPLE_BITS = 8;
  localparam int SUM_BITS = 17;
  localparam int PHASOR_BITS = 12;
  localparam int COHERENT_BITS = 24;
  localparam int POWER_BITS = 21;

  // Sample numbering
  localparam int RING_SAMPLES = 4096;

endpackage
