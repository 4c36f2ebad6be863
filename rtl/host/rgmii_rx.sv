// RGMII receive pins to a byte stream on rgmii_rx_clk
module rgmii_rx (
  input  logic       clk,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  output logic [7:0] rx_data,
  output logic       rx_dv,
  output logic       rx_er,
  output logic       rx_preamble,
  output logic       rx_sfd
);

  logic [3:0] rise_nibble, fall_nibble;
  logic       ctl_rise, ctl_fall;

  for (genvar i = 0; i < 4; i++) begin : g_data
    IDDRX1F u_iddr (
      .D(rgmii_rxd[i]), .SCLK(clk), .RST(1'b0),
      .Q0(rise_nibble[i]), .Q1(fall_nibble[i])
    );
  end

  IDDRX1F u_iddr_ctl (
    .D(rgmii_rx_ctl), .SCLK(clk), .RST(1'b0),
    .Q0(ctl_rise), .Q1(ctl_fall)
  );

  // RX_CTL carries DV on the rising edge and DV xor ER on the falling edge.
  // The preamble and SFD bytes are recognised here to keep the MAC shallow.
  always_ff @(posedge clk) begin
    rx_data     <= {fall_nibble, rise_nibble};
    rx_dv       <= ctl_rise;
    rx_er       <= ctl_rise ^ ctl_fall;
    rx_preamble <= {fall_nibble, rise_nibble} == 8'h55;
    rx_sfd      <= {fall_nibble, rise_nibble} == 8'hD5;
  end

endmodule
