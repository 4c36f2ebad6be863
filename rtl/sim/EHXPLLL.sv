// Simulation model of the ECP5 EHXPLLL: output frequencies from the dividers, lock after a delay
`timescale 1ns/1ps
module EHXPLLL #(
  parameter int CLKI_DIV = 1,
  parameter int CLKFB_DIV = 1,
  parameter int CLKOP_DIV = 8,
  parameter int CLKOS_DIV = 8,
  parameter int CLKOS2_DIV = 8,
  parameter int CLKOS3_DIV = 8,
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int CLKOP_CPHASE = 0,
  parameter int CLKOS_CPHASE = 0,
  parameter int CLKOS2_CPHASE = 0,
  parameter int CLKOS3_CPHASE = 0,
  parameter int CLKOP_FPHASE = 0,
  parameter int CLKOS_FPHASE = 0,
  parameter int CLKOS2_FPHASE = 0,
  parameter int CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH = "CLKOP",
  /* verilator lint_off UNUSEDPARAM */
  parameter string CLKOP_TRIM_POL = "RISING",
  parameter int CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL = "RISING",
  parameter int CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter int PLL_LOCK_MODE = 0,
  parameter int PLL_LOCK_DELAY = 200,
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string REFIN_RESET = "DISABLED",
  parameter string SYNC_ENABLE = "DISABLED",
  parameter string INT_LOCK_STICKY = "ENABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic CLKI,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic RST,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // The model takes the feedback divider from FEEDBK_PATH and ignores CLKFB,
  // dynamic phase steps, standby and the trim settings. Phase is CPHASE plus
  // FPHASE/8 VCO periods, the convention of the open ECP5 tools.
  int feedback_divide;

  initial begin
    static string path = FEEDBK_PATH;
    if (path == "CLKOS" || path == "INT_OS")        feedback_divide = CLKOS_DIV;
    else if (path == "CLKOS2" || path == "INT_OS2") feedback_divide = CLKOS2_DIV;
    else if (path == "CLKOS3" || path == "INT_OS3") feedback_divide = CLKOS3_DIV;
    else                                            feedback_divide = CLKOP_DIV;
  end

  // lock after this many steady input periods
  localparam int LOCK_PERIODS = 32;

  /* verilator lint_off BLKSEQ */
  /* verilator lint_off ZERODLY */
  realtime input_period;
  realtime last_input_edge;
  realtime vco_period;
  int steady;
  logic locked;
  event start;

  initial begin
    input_period = 0;
    last_input_edge = 0;
    vco_period = 0;
    steady = 0;
    locked = 1'b0;
  end

  realtime period;

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      steady = 0;
      locked = 1'b0;
    end else begin
      period = $realtime - last_input_edge;
      if (last_input_edge > 0 && input_period > 0 &&
          period < input_period * 1.001 && period > input_period * 0.999) begin
        if (steady < LOCK_PERIODS) steady++;
      end else begin
        steady = 0;
        locked = 1'b0;
      end
      input_period = period;
      last_input_edge = $realtime;
      if (!locked && steady == LOCK_PERIODS) begin
        vco_period = input_period * CLKI_DIV / (CLKFB_DIV * feedback_divide);
        locked = 1'b1;
        ->start;
      end
    end
  end

  // an input stopped for four periods loses lock
  always begin
    #(input_period > 0 ? input_period : 1000.0);
    if (locked && $realtime - last_input_edge > 4 * input_period) begin
      locked = 1'b0;
      steady = 0;
    end
  end

  assign LOCK = locked;
  assign INTLOCK = locked;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  // outputs CLKOP, CLKOS, CLKOS2, CLKOS3
  logic [3:0] outputs;

  for (genvar k = 0; k < 4; k++) begin : g_output
    localparam int DIVIDE = k == 0 ? CLKOP_DIV : k == 1 ? CLKOS_DIV : k == 2 ? CLKOS2_DIV : CLKOS3_DIV;
    localparam int CPHASE = k == 0 ? CLKOP_CPHASE : k == 1 ? CLKOS_CPHASE :
                            k == 2 ? CLKOS2_CPHASE : CLKOS3_CPHASE;
    localparam int FPHASE = k == 0 ? CLKOP_FPHASE : k == 1 ? CLKOS_FPHASE :
                            k == 2 ? CLKOS2_FPHASE : CLKOS3_FPHASE;
    realtime half, origin, next_edge;
    int count;
    string enable;

    initial begin
      enable = k == 0 ? CLKOP_ENABLE : k == 1 ? CLKOS_ENABLE : k == 2 ? CLKOS2_ENABLE : CLKOS3_ENABLE;
      outputs[k] = 1'b0;
      forever begin
        @(start);
        if (enable == "ENABLED") begin
          half = vco_period * DIVIDE / 2.0;
          origin = $realtime + vco_period * (CPHASE + FPHASE / 8.0);
          count = 0;
          while (locked) begin
            next_edge = origin + count * half;
            if (next_edge > $realtime) #(next_edge - $realtime);
            if (locked) outputs[k] = (count % 2 == 0);
            count++;
          end
          outputs[k] = 1'b0;
        end
      end
    end
  end

  assign {CLKOS3, CLKOS2, CLKOS, CLKOP} = outputs;

  /* verilator lint_on ZERODLY */
  /* verilator lint_on BLKSEQ */

endmodule
