// Byte stream on the transmit clock to RGMII transmit pins
module rgmii_tx (
  input  logic       clk,
  input  logic [7:0] tx_data,
  input  logic       tx_en,
  input  logic       tx_er,
  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl
);

  for (genvar i = 0; i < 4; i++) begin : g_data
    ODDRX1F u_oddr (
      .D0(tx_data[i]), .D1(tx_data[i+4]), .SCLK(clk), .RST(1'b0), .Q(rgmii_txd[i])
    );
  end

  ODDRX1F u_oddr_ctl (
    .D0(tx_en), .D1(tx_en ^ tx_er), .SCLK(clk), .RST(1'b0), .Q(rgmii_tx_ctl)
  );

  // TXC leaves edge-aligned with the data, the PHY adds the 2 ns delay
  ODDRX1F u_oddr_clk (
    .D0(1'b1), .D1(1'b0), .SCLK(clk), .RST(1'b0), .Q(rgmii_txc)
  );

endmodule
