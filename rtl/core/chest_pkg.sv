// Sizes, word formats and fixed-point settings of chest_core
//
// model/params.py reads the localparams of this file, so the bit-exact model
// and the RTL always use the same shifts. Keep each on one line as
// "localparam <type> NAME = <value>;".
package chest_pkg;

  // slot geometry
  localparam int N_ANT = 32;
  localparam int N_LAYER = 4;
  localparam int N_SC = 3072;
  localparam int N_GROUP = 16;
  localparam int SC_PER_GROUP = 192;
  localparam int PILOTS_PER_GROUP = 48;
  localparam int N_BEAM = 32;
  localparam int N_TAP = 64;
  localparam int N_SEL = 8;
  localparam int SLOT_CYCLES = 100000;
  localparam int SAMPLES_PER_SLOT = 98304;

  // word widths
  localparam int IN_W = 16;
  localparam int LS_W = 16;
  localparam int INT_W = 18;
  localparam int TWIN_W = 17;
  localparam int TW_FRAC = 15;
  localparam int OUT_W = 16;
  localparam int COEF_W = 17;
  localparam int COEF_FRAC = 15;
  localparam int PWR_W = 32;
  localparam int SUM_W = 40;

  // least squares
  localparam int LS_SHIFT = 15;

  // butterfly scaling, bit s set halves the output of butterfly stage s
  localparam logic [4:0] BX_SHIFT = 5'b10101;
  localparam logic [5:0] IFFT_SHIFT = 6'b011111;
  localparam logic [5:0] FFT_SHIFT = 6'b000001;

  // tap power and noise window
  localparam int PWR_SHIFT = 3;
  localparam int NW_START = 46;
  localparam int NW_LEN = 12;

  // noise estimate from the NOISE_Q smallest window sums of a group
  localparam int NOISE_Q = 16;
  localparam int NOISE_CORR = 40265;
  localparam int NOISE_SHIFT = 22;
  localparam int THR_FRAC = 8;

  // noise classes and filter table
  localparam int N_CLASS = 4;
  localparam int N_PHASE = 4;
  localparam int N_EDGE = 9;
  localparam int N_FTAP = 8;
  localparam int FF_SHIFT = 17;
  localparam int COEF_ENTRIES = 1152;

  // output stream word types
  localparam logic [15:0] TYPE_SLOT_HEAD = 16'h5A01;
  localparam logic [15:0] TYPE_GROUP_HEAD = 16'h5A02;
  localparam logic [15:0] TYPE_SLOT_TRAIL = 16'h5A03;

  // tap window register at reset (release 2)
  localparam int WINDOW_START_RESET = 58;
  localparam int WINDOW_LENGTH_RESET = 64;

  // delay-spread figure (release 2)
  localparam int MOMENT0_W = 38;
  localparam int MOMENT1_W = 44;
  localparam int MOMENT2_W = 50;
  localparam int SPREAD_MEAN_FRAC = 12;
  localparam int SPREAD_W = 14;
  localparam int SPREAD_FRAC = 9;
  localparam int SPREAD_NONE = 16383;
  localparam int SPREAD_QUEUE = 16;
  localparam int SPREAD_CYCLES = 78;
  localparam int SPREAD_LIMIT = 640;
  localparam int FIGURE_FIFO = 33;

endpackage
