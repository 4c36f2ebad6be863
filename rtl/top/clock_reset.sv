// Clocks and resets of the prototype
//
// One PLL on the 25 MHz reference makes the 250 MHz edge clock of bank 3,
// 125 MHz for the SDRAM (and a shifted copy for read capture) and 50 MHz for
// the core. A sequencer on the reference clock waits for a steady lock, then
// starts the bank 3 divider and DDR cells with the edge clock stopped, so all
// ten output gearboxes begin on the same edge. Each domain reset asserts at
// once and releases on its own clock.
module clock_reset #(
  parameter int LOCK_WAIT = 1024,
  parameter int SDRAM_READ_CPHASE = 2,
  parameter int SDRAM_READ_FPHASE = 0
) (
  input  logic       ref_clk,
  input  logic       sys_rst_n,

  output logic       core_clk,
  output logic       sdram_clk,
  output logic       sdram_read_clk,
  output logic       link_tx_eclk,
  output logic       link_tx_clk,
  input  logic       rgmii_rx_clk,

  // host requests on core_clk, in the order core, link_rx, link_tx, rgmii_rx, sdram
  input  logic [4:0] soft_reset,
  input  logic       link_rx_hold,

  output logic       core_reg_rst_n,
  output logic       core_rst_n,
  output logic       link_rx_rst_n,
  output logic       link_tx_rst_n,
  output logic       rgmii_rx_rst_n,
  output logic       sdram_rst_n,
  output logic       link_tx_gear_rst,
  output logic       pll_locked
);

  // PLL: VCO 500 MHz, feedback from CLKOP
  logic clk_250, pll_lock;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "250", FREQUENCY_PIN_CLKOS = "125",
     FREQUENCY_PIN_CLKOS2 = "50", FREQUENCY_PIN_CLKOS3 = "125",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(10), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(0), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(0), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(10), .CLKOS2_CPHASE(0), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(4), .CLKOS3_CPHASE(SDRAM_READ_CPHASE),
    .CLKOS3_FPHASE(SDRAM_READ_FPHASE)
  ) u_pll (
    .CLKI(ref_clk), .CLKFB(clk_250), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_250), .CLKOS(sdram_clk), .CLKOS2(core_clk), .CLKOS3(sdram_read_clk),
    .LOCK(pll_lock),
    /* verilator lint_off PINCONNECTEMPTY */
    .INTLOCK(), .REFCLK(), .CLKINTFB()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // bank 3 edge clock and its divider
  logic eclk_stop;

  ECLKSYNCB u_eclk (.ECLKI(clk_250), .STOP(eclk_stop), .ECLKO(link_tx_eclk));

  CLKDIVF #(.DIV("2.0")) u_div (
    .CLKI(link_tx_eclk), .RST(link_tx_gear_rst), .ALIGNWD(1'b0), .CDIVX(link_tx_clk)
  );

  // lock filter and gearbox start on ref_clk
  localparam int WAIT_W = $clog2(LOCK_WAIT + 1);

  typedef enum logic [2:0] {WAIT_LOCK, STOP, RELEASE, START, READY} step_t;

  logic              ref_rst_n;
  logic              lock_seen;
  logic [WAIT_W-1:0] wait_count;
  logic [1:0]        step_count;
  step_t             step;

  reset_sync u_ref_rst (.clk(ref_clk), .rst_n_in(sys_rst_n && pll_lock), .rst_n(ref_rst_n));

  sync_bits u_lock_sync (.clk(ref_clk), .rst_n(ref_rst_n), .d(pll_lock), .q(lock_seen));

  // The divider is released while the edge clock is stopped, and each step is
  // held for four reference cycles, far longer than the few edge clock cycles
  // that STOP needs to take effect.
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      step             <= WAIT_LOCK;
      wait_count       <= '0;
      step_count       <= '0;
      eclk_stop        <= 1'b0;
      link_tx_gear_rst <= 1'b1;
      pll_locked       <= 1'b0;
    end else begin
      step_count <= step_count + 2'd1;
      case (step)
        WAIT_LOCK: begin
          step_count <= '0;
          if (!lock_seen)                               wait_count <= '0;
          else if (wait_count != WAIT_W'(LOCK_WAIT))    wait_count <= wait_count + 1'b1;
          else                                          step <= STOP;
        end
        STOP: begin
          eclk_stop <= 1'b1;
          if (step_count == 2'd3) step <= RELEASE;
        end
        RELEASE: begin
          link_tx_gear_rst <= 1'b0;
          if (step_count == 2'd3) step <= START;
        end
        START: begin
          eclk_stop <= 1'b0;
          if (step_count == 2'd3) step <= READY;
        end
        default: pll_locked <= 1'b1;
      endcase
    end
  end

  // Every domain is held while the PLL is out of lock or the gearboxes have not
  // started. The raw lock bit is in the path too, so a lost lock asserts the
  // resets even when the reference clock has stopped.
  logic clocks_ok;

  assign clocks_ok = sys_rst_n && pll_lock && pll_locked;

  reset_sync u_core_reg_rst (.clk(core_clk), .rst_n_in(clocks_ok), .rst_n(core_reg_rst_n));
  reset_sync u_core_rst (.clk(core_clk), .rst_n_in(clocks_ok && !soft_reset[0]), .rst_n(core_rst_n));

  // The input link releases its reset through a synchronizer in each lane,
  // placed by the lane, so it takes the reset level here without one. A
  // synchronizer at the clocks routed 6.4 ns across the die into the lanes'.
  assign link_rx_rst_n = clocks_ok && !soft_reset[1] && !link_rx_hold;

  reset_sync u_link_tx_rst (
    .clk(link_tx_clk), .rst_n_in(clocks_ok && !soft_reset[2]), .rst_n(link_tx_rst_n)
  );
  reset_sync u_rgmii_rx_rst (
    .clk(rgmii_rx_clk), .rst_n_in(clocks_ok && !soft_reset[3]), .rst_n(rgmii_rx_rst_n)
  );
  reset_sync u_sdram_rst (.clk(sdram_clk), .rst_n_in(clocks_ok && !soft_reset[4]), .rst_n(sdram_rst_n));

endmodule
