// Simulation model of the ECP5 PDPW16KD block RAM, 36-bit ports only
//
// The model covers the 512 x 36 mode with byte enables, chip selects and the
// optional output register. Initial values are not loaded, so the memory
// starts unknown.
`timescale 1ns/1ps
module PDPW16KD #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string CLKRMUX = "CLKR",
  parameter string CLKWMUX = "CLKW",
  parameter int DATA_WIDTH_W = 36,
  parameter int DATA_WIDTH_R = 36,
  parameter string GSR = "ENABLED",
  parameter string REGMODE = "NOREG",
  parameter string RESETMODE = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_W = "0b000",
  parameter string CSDECODE_R = "0b000",
  parameter logic [319:0] INITVAL_00 = '0,
  parameter logic [319:0] INITVAL_01 = '0,
  parameter logic [319:0] INITVAL_02 = '0,
  parameter logic [319:0] INITVAL_03 = '0,
  parameter logic [319:0] INITVAL_04 = '0,
  parameter logic [319:0] INITVAL_05 = '0,
  parameter logic [319:0] INITVAL_06 = '0,
  parameter logic [319:0] INITVAL_07 = '0,
  parameter logic [319:0] INITVAL_08 = '0,
  parameter logic [319:0] INITVAL_09 = '0,
  parameter logic [319:0] INITVAL_0A = '0,
  parameter logic [319:0] INITVAL_0B = '0,
  parameter logic [319:0] INITVAL_0C = '0,
  parameter logic [319:0] INITVAL_0D = '0,
  parameter logic [319:0] INITVAL_0E = '0,
  parameter logic [319:0] INITVAL_0F = '0,
  parameter logic [319:0] INITVAL_10 = '0,
  parameter logic [319:0] INITVAL_11 = '0,
  parameter logic [319:0] INITVAL_12 = '0,
  parameter logic [319:0] INITVAL_13 = '0,
  parameter logic [319:0] INITVAL_14 = '0,
  parameter logic [319:0] INITVAL_15 = '0,
  parameter logic [319:0] INITVAL_16 = '0,
  parameter logic [319:0] INITVAL_17 = '0,
  parameter logic [319:0] INITVAL_18 = '0,
  parameter logic [319:0] INITVAL_19 = '0,
  parameter logic [319:0] INITVAL_1A = '0,
  parameter logic [319:0] INITVAL_1B = '0,
  parameter logic [319:0] INITVAL_1C = '0,
  parameter logic [319:0] INITVAL_1D = '0,
  parameter logic [319:0] INITVAL_1E = '0,
  parameter logic [319:0] INITVAL_1F = '0,
  parameter logic [319:0] INITVAL_20 = '0,
  parameter logic [319:0] INITVAL_21 = '0,
  parameter logic [319:0] INITVAL_22 = '0,
  parameter logic [319:0] INITVAL_23 = '0,
  parameter logic [319:0] INITVAL_24 = '0,
  parameter logic [319:0] INITVAL_25 = '0,
  parameter logic [319:0] INITVAL_26 = '0,
  parameter logic [319:0] INITVAL_27 = '0,
  parameter logic [319:0] INITVAL_28 = '0,
  parameter logic [319:0] INITVAL_29 = '0,
  parameter logic [319:0] INITVAL_2A = '0,
  parameter logic [319:0] INITVAL_2B = '0,
  parameter logic [319:0] INITVAL_2C = '0,
  parameter logic [319:0] INITVAL_2D = '0,
  parameter logic [319:0] INITVAL_2E = '0,
  parameter logic [319:0] INITVAL_2F = '0,
  parameter logic [319:0] INITVAL_30 = '0,
  parameter logic [319:0] INITVAL_31 = '0,
  parameter logic [319:0] INITVAL_32 = '0,
  parameter logic [319:0] INITVAL_33 = '0,
  parameter logic [319:0] INITVAL_34 = '0,
  parameter logic [319:0] INITVAL_35 = '0,
  parameter logic [319:0] INITVAL_36 = '0,
  parameter logic [319:0] INITVAL_37 = '0,
  parameter logic [319:0] INITVAL_38 = '0,
  parameter logic [319:0] INITVAL_39 = '0,
  parameter logic [319:0] INITVAL_3A = '0,
  parameter logic [319:0] INITVAL_3B = '0,
  parameter logic [319:0] INITVAL_3C = '0,
  parameter logic [319:0] INITVAL_3D = '0,
  parameter logic [319:0] INITVAL_3E = '0,
  parameter logic [319:0] INITVAL_3F = '0,
  parameter string INIT_DATA = "STATIC"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic DI35,
  input  logic DI34,
  input  logic DI33,
  input  logic DI32,
  input  logic DI31,
  input  logic DI30,
  input  logic DI29,
  input  logic DI28,
  input  logic DI27,
  input  logic DI26,
  input  logic DI25,
  input  logic DI24,
  input  logic DI23,
  input  logic DI22,
  input  logic DI21,
  input  logic DI20,
  input  logic DI19,
  input  logic DI18,
  input  logic DI17,
  input  logic DI16,
  input  logic DI15,
  input  logic DI14,
  input  logic DI13,
  input  logic DI12,
  input  logic DI11,
  input  logic DI10,
  input  logic DI9,
  input  logic DI8,
  input  logic DI7,
  input  logic DI6,
  input  logic DI5,
  input  logic DI4,
  input  logic DI3,
  input  logic DI2,
  input  logic DI1,
  input  logic DI0,
  input  logic ADW8,
  input  logic ADW7,
  input  logic ADW6,
  input  logic ADW5,
  input  logic ADW4,
  input  logic ADW3,
  input  logic ADW2,
  input  logic ADW1,
  input  logic ADW0,
  input  logic BE3,
  input  logic BE2,
  input  logic BE1,
  input  logic BE0,
  input  logic CEW,
  input  logic CLKW,
  input  logic CSW2,
  input  logic CSW1,
  input  logic CSW0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic ADR13,
  input  logic ADR12,
  input  logic ADR11,
  input  logic ADR10,
  input  logic ADR9,
  input  logic ADR8,
  input  logic ADR7,
  input  logic ADR6,
  input  logic ADR5,
  input  logic ADR4,
  input  logic ADR3,
  input  logic ADR2,
  input  logic ADR1,
  input  logic ADR0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic CER,
  input  logic OCER,
  input  logic CLKR,
  input  logic CSR2,
  input  logic CSR1,
  input  logic CSR0,
  input  logic RST,
  output logic DO35,
  output logic DO34,
  output logic DO33,
  output logic DO32,
  output logic DO31,
  output logic DO30,
  output logic DO29,
  output logic DO28,
  output logic DO27,
  output logic DO26,
  output logic DO25,
  output logic DO24,
  output logic DO23,
  output logic DO22,
  output logic DO21,
  output logic DO20,
  output logic DO19,
  output logic DO18,
  output logic DO17,
  output logic DO16,
  output logic DO15,
  output logic DO14,
  output logic DO13,
  output logic DO12,
  output logic DO11,
  output logic DO10,
  output logic DO9,
  output logic DO8,
  output logic DO7,
  output logic DO6,
  output logic DO5,
  output logic DO4,
  output logic DO3,
  output logic DO2,
  output logic DO1,
  output logic DO0
);

  logic [35:0] memory [512];
  logic [35:0] write_data;
  logic [3:0]  byte_enable;
  logic [8:0]  write_address;
  logic [8:0]  read_address;
  logic [35:0] latched;
  logic [35:0] registered;
  logic        write_selected;
  logic        read_selected;

  initial begin
    if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36) $fatal(1, "PDPW16KD model supports 36-bit ports only");
  end

  assign write_data     = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
  assign byte_enable    = {BE3, BE2, BE1, BE0};
  assign write_address  = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
  assign read_address   = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5};
  assign write_selected = {CSW2, CSW1, CSW0} == chip_select(CSDECODE_W);
  assign read_selected  = {CSR2, CSR1, CSR0} == chip_select(CSDECODE_R);

  function automatic logic [2:0] chip_select(input string decode);
    logic [2:0] value = '0;
    for (int i = 0; i < 3; i++) value[2 - i] = decode.substr(2 + i, 2 + i) == "1";
    return value;
  endfunction

  always @(posedge CLKW)
    if (CEW && write_selected)
      for (int b = 0; b < 4; b++)
        if (byte_enable[b]) memory[write_address][9*b +: 9] <= write_data[9*b +: 9];

  always @(posedge CLKR) begin
    if (RST)                     latched <= '0;
    else if (CER && read_selected) latched <= memory[read_address];
    if (RST)       registered <= '0;
    else if (OCER) registered <= latched;
  end

  assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = REGMODE == "OUTREG" ? registered : latched;

endmodule
