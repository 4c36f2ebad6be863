// Records passed between the delay engines and noise_select
package de_pkg;

  import chest_pkg::*;

  typedef struct packed {
    logic [1:0] layer;
    logic [4:0] beam;
    logic [3:0] group;
    logic [SUM_W-1:0] power;
    logic [SUM_W-1:0] window;
    logic [15:0] slot;
    logic drop;
    logic last;
  } vec_t;

  // host tap window, start in bits 5:0, length 12:6, data mode 13
  typedef struct packed {
    logic mode;
    logic [6:0] length;
    logic [5:0] start;
  } window_t;

  typedef struct packed {
    logic [3:0] group;
    window_t window;
    logic [PWR_W-1:0] threshold;
    logic [1:0][N_BEAM-1:0] mask;
  } thr_t;

endpackage
