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

  typedef struct packed {
    logic [3:0] group;
    logic [PWR_W-1:0] threshold;
    logic [1:0][N_BEAM-1:0] mask;
  } thr_t;

endpackage
