// Dual-clock RAM of 512 x 36 words per slot, read data two cycles after the address
//
// Each slot is one PDPW16KD with its output register on, because the block RAM
// output without it is about 5 ns late and would not meet sdram_clk. The read
// side reads in every cycle.
module frame_ram #(
  parameter int SLOTS = 4,
  localparam int SLOT_W = SLOTS > 1 ? $clog2(SLOTS) : 1
) (
  input  logic              wr_clk,
  input  logic              wr_en,
  input  logic [SLOT_W-1:0] wr_slot,
  input  logic [8:0]        wr_addr,
  input  logic [35:0]       wr_data,
  input  logic              rd_clk,
  input  logic [SLOT_W-1:0] rd_slot,
  input  logic [8:0]        rd_addr,
  output logic [35:0]       rd_data
);

  logic [SLOT_W-1:0] slot_delay [2];
  logic [35:0]       slot_data [SLOTS];

  always_ff @(posedge rd_clk) begin
    slot_delay[0] <= rd_slot;
    slot_delay[1] <= slot_delay[0];
  end

  assign rd_data = slot_data[slot_delay[1]];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [35:0] data_in, data_out;

    assign data_in         = wr_data;
    assign slot_data[slot] = data_out;

    PDPW16KD #(
      .DATA_WIDTH_W(36), .DATA_WIDTH_R(36), .REGMODE("OUTREG"), .RESETMODE("SYNC"),
      .CSDECODE_W("0b000"), .CSDECODE_R("0b000")
    ) u_ram (
      .DI35(data_in[35]), .DI34(data_in[34]), .DI33(data_in[33]), .DI32(data_in[32]),
      .DI31(data_in[31]), .DI30(data_in[30]), .DI29(data_in[29]), .DI28(data_in[28]),
      .DI27(data_in[27]), .DI26(data_in[26]), .DI25(data_in[25]), .DI24(data_in[24]),
      .DI23(data_in[23]), .DI22(data_in[22]), .DI21(data_in[21]), .DI20(data_in[20]),
      .DI19(data_in[19]), .DI18(data_in[18]), .DI17(data_in[17]), .DI16(data_in[16]),
      .DI15(data_in[15]), .DI14(data_in[14]), .DI13(data_in[13]), .DI12(data_in[12]),
      .DI11(data_in[11]), .DI10(data_in[10]), .DI9(data_in[9]), .DI8(data_in[8]), .DI7(data_in[7]),
      .DI6(data_in[6]), .DI5(data_in[5]), .DI4(data_in[4]), .DI3(data_in[3]), .DI2(data_in[2]),
      .DI1(data_in[1]), .DI0(data_in[0]),
      .ADW8(wr_addr[8]), .ADW7(wr_addr[7]), .ADW6(wr_addr[6]), .ADW5(wr_addr[5]),
      .ADW4(wr_addr[4]), .ADW3(wr_addr[3]), .ADW2(wr_addr[2]), .ADW1(wr_addr[1]),
      .ADW0(wr_addr[0]),
      .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
      .CEW(wr_en && wr_slot == SLOT_W'(slot)), .CLKW(wr_clk), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
      .ADR13(rd_addr[8]), .ADR12(rd_addr[7]), .ADR11(rd_addr[6]), .ADR10(rd_addr[5]),
      .ADR9(rd_addr[4]), .ADR8(rd_addr[3]), .ADR7(rd_addr[2]), .ADR6(rd_addr[1]),
      .ADR5(rd_addr[0]),
      .ADR4(1'b0), .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
      .CER(1'b1), .OCER(1'b1), .CLKR(rd_clk), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0), .RST(1'b0),
      .DO35(data_out[35]), .DO34(data_out[34]), .DO33(data_out[33]), .DO32(data_out[32]),
      .DO31(data_out[31]), .DO30(data_out[30]), .DO29(data_out[29]), .DO28(data_out[28]),
      .DO27(data_out[27]), .DO26(data_out[26]), .DO25(data_out[25]), .DO24(data_out[24]),
      .DO23(data_out[23]), .DO22(data_out[22]), .DO21(data_out[21]), .DO20(data_out[20]),
      .DO19(data_out[19]), .DO18(data_out[18]), .DO17(data_out[17]), .DO16(data_out[16]),
      .DO15(data_out[15]), .DO14(data_out[14]), .DO13(data_out[13]), .DO12(data_out[12]),
      .DO11(data_out[11]), .DO10(data_out[10]), .DO9(data_out[9]), .DO8(data_out[8]),
      .DO7(data_out[7]), .DO6(data_out[6]), .DO5(data_out[5]), .DO4(data_out[4]),
      .DO3(data_out[3]), .DO2(data_out[2]), .DO1(data_out[1]), .DO0(data_out[0])
    );
  end

endmodule
