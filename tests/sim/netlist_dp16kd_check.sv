`timescale 1ns/1ps
// The DP16KD model against plain arrays, in every mode it claims to cover
module netlist_dp16kd_lane #(
  parameter int WIDTH = 18,
  parameter string WRITEMODE = "NORMAL",
  parameter string REGMODE = "NOREG",
  parameter string CSDECODE = "0b000"
) (
  input  logic clk,
  output int   compared,
  output int   errors
);
  import tb_pkg::*;

  localparam bit WIDE = WIDTH == 36;
  localparam int DEPTH = WIDE ? 512 : 16384 / (WIDTH == 18 ? 16 : WIDTH == 9 ? 8 : WIDTH);
  localparam int AW = $clog2(DEPTH);
  localparam int SHIFT = 14 - AW;
  localparam int BYTES = WIDE ? 4 : WIDTH == 18 ? 2 : 1;
  localparam logic [2:0] SELECT = {CSDECODE[2] == "1", CSDECODE[3] == "1", CSDECODE[4] == "1"};

  logic [WIDTH-1:0] reference [DEPTH];
  logic [35:0] data_a, data_b;
  logic [13:0] address_a, address_b;
  logic [2:0] select_a, select_b;
  logic enable_a, enable_b, write_a, output_enable_a, output_enable_b;
  logic [BYTES-1:0] byte_enable;
  logic [17:0] out_a, out_b;

  DP16KD #(
    .DATA_WIDTH_A(WIDTH), .DATA_WIDTH_B(WIDTH), .REGMODE_A(REGMODE), .REGMODE_B(REGMODE),
    .WRITEMODE_A(WRITEMODE), .CSDECODE_A(CSDECODE), .CSDECODE_B(CSDECODE)
  ) dut (
    .DIA17(data_a[17]), .DIA16(data_a[16]), .DIA15(data_a[15]), .DIA14(data_a[14]), .DIA13(data_a[13]),
    .DIA12(data_a[12]), .DIA11(data_a[11]), .DIA10(data_a[10]), .DIA9(data_a[9]), .DIA8(data_a[8]),
    .DIA7(data_a[7]), .DIA6(data_a[6]), .DIA5(data_a[5]), .DIA4(data_a[4]), .DIA3(data_a[3]),
    .DIA2(data_a[2]), .DIA1(data_a[1]), .DIA0(data_a[0]),
    .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
    .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]),
    .ADA5(address_a[5]), .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]),
    .ADA1(address_a[1]), .ADA0(address_a[0]),
    .CEA(enable_a), .OCEA(output_enable_a), .CLKA(clk), .WEA(write_a), .RSTA(1'b0),
    .CSA2(select_a[2]), .CSA1(select_a[1]), .CSA0(select_a[0]),
    .DOA17(out_a[17]), .DOA16(out_a[16]), .DOA15(out_a[15]), .DOA14(out_a[14]), .DOA13(out_a[13]),
    .DOA12(out_a[12]), .DOA11(out_a[11]), .DOA10(out_a[10]), .DOA9(out_a[9]), .DOA8(out_a[8]),
    .DOA7(out_a[7]), .DOA6(out_a[6]), .DOA5(out_a[5]), .DOA4(out_a[4]), .DOA3(out_a[3]),
    .DOA2(out_a[2]), .DOA1(out_a[1]), .DOA0(out_a[0]),
    .DIB17(data_b[17]), .DIB16(data_b[16]), .DIB15(data_b[15]), .DIB14(data_b[14]), .DIB13(data_b[13]),
    .DIB12(data_b[12]), .DIB11(data_b[11]), .DIB10(data_b[10]), .DIB9(data_b[9]), .DIB8(data_b[8]),
    .DIB7(data_b[7]), .DIB6(data_b[6]), .DIB5(data_b[5]), .DIB4(data_b[4]), .DIB3(data_b[3]),
    .DIB2(data_b[2]), .DIB1(data_b[1]), .DIB0(data_b[0]),
    .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
    .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]),
    .ADB5(address_b[5]), .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]),
    .ADB1(address_b[1]), .ADB0(address_b[0]),
    .CEB(enable_b), .OCEB(output_enable_b), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(select_b[2]), .CSB1(select_b[1]), .CSB0(select_b[0]),
    .DOB17(out_b[17]), .DOB16(out_b[16]), .DOB15(out_b[15]), .DOB14(out_b[14]), .DOB13(out_b[13]),
    .DOB12(out_b[12]), .DOB11(out_b[11]), .DOB10(out_b[10]), .DOB9(out_b[9]), .DOB8(out_b[8]),
    .DOB7(out_b[7]), .DOB6(out_b[6]), .DOB5(out_b[5]), .DOB4(out_b[4]), .DOB3(out_b[3]),
    .DOB2(out_b[2]), .DOB1(out_b[1]), .DOB0(out_b[0])
  );

  // The 36-bit form writes through port A and reads its halves on DOA and DOB.
  logic [WIDTH-1:0] read_a, read_b;
  assign read_a = WIDTH'(out_a);
  assign read_b = WIDE ? WIDTH'({out_b, out_a}) : WIDTH'(out_b);

  initial foreach (reference[i]) reference[i] = '0;

  // expected words per port, one or two edges behind the access
  logic [WIDTH-1:0] latch_a = '0, latch_b = '0, registered_a = '0, registered_b = '0;
  logic [WIDTH-1:0] want_a, want_b;
  assign want_a = REGMODE == "OUTREG" ? registered_a : latch_a;
  assign want_b = REGMODE == "OUTREG" ? registered_b : latch_b;

  initial begin
    compared = 0;
    errors = 0;
    forever begin
      logic [AW-1:0] word_a, word_b;
      logic [WIDTH-1:0] value, merged;
      @(negedge clk);
      if (!WIDE && read_a !== want_a || read_b !== want_b) begin
        if (errors < 5)
          $display("DP16KD x%0d %s %s: port A %h (want %h), port B %h (want %h)", WIDTH, WRITEMODE,
                   REGMODE, read_a, want_a, read_b, want_b);
        errors++;
      end
      compared++;

      // next access on both ports, port A writing in about half the cycles
      word_a = AW'($urandom_range(DEPTH - 1));
      word_b = chance(30) ? word_a : AW'($urandom_range(DEPTH - 1));
      value = WIDTH'({$urandom, $urandom});
      enable_a = !chance(10);
      enable_b = !chance(10);
      select_a = chance(10) ? ~SELECT : SELECT;
      select_b = chance(10) ? ~SELECT : SELECT;
      write_a = WIDE ? 1'b1 : chance(50);
      byte_enable = BYTES'($urandom);
      if (!WIDE && !write_a) byte_enable = '0;
      output_enable_a = !chance(20);
      output_enable_b = !chance(20);
      data_a = 36'(value);
      data_b = WIDE ? 36'(value) >> 18 : 36'($urandom);
      address_a = 14'(word_a) << SHIFT;
      address_b = 14'(word_b) << SHIFT;
      if (BYTES > 1) address_a[BYTES-1:0] = byte_enable;

      @(posedge clk);
      merged = reference[word_a];
      if (BYTES > 1) begin
        for (int b = 0; b < BYTES; b++) if (byte_enable[b]) merged[9*b +: 9] = value[9*b +: 9];
      end else merged = value;

      if (output_enable_a) registered_a = latch_a;
      if (output_enable_b) registered_b = latch_b;
      if (enable_b && select_b == SELECT) latch_b = reference[word_b];
      if (enable_a && select_a == SELECT)
        if (!write_a) latch_a = reference[word_a];
        else if (WRITEMODE == "WRITETHROUGH") latch_a = value;
        else if (WRITEMODE == "READBEFOREWRITE") latch_a = reference[word_a];
      if (enable_a && select_a == SELECT && write_a && (BYTES == 1 || byte_enable != 0))
        reference[word_a] = merged;
    end
  end

endmodule

module netlist_dp16kd_check;
  import tb_pkg::*;

  logic clk = 0;
  always #5 clk = !clk;

  localparam int LANES = 8;
  int compared [LANES];
  int errors [LANES];

  netlist_dp16kd_lane #(.WIDTH(18), .WRITEMODE("NORMAL")) u_x18 (.clk, .compared(compared[0]), .errors(errors[0]));
  netlist_dp16kd_lane #(.WIDTH(18), .WRITEMODE("WRITETHROUGH"), .REGMODE("OUTREG"), .CSDECODE("0b101"))
    u_x18_outreg (.clk, .compared(compared[1]), .errors(errors[1]));
  netlist_dp16kd_lane #(.WIDTH(9), .WRITEMODE("READBEFOREWRITE")) u_x9 (.clk, .compared(compared[2]), .errors(errors[2]));
  netlist_dp16kd_lane #(.WIDTH(4), .WRITEMODE("WRITETHROUGH")) u_x4 (.clk, .compared(compared[3]), .errors(errors[3]));
  netlist_dp16kd_lane #(.WIDTH(2), .REGMODE("OUTREG")) u_x2 (.clk, .compared(compared[4]), .errors(errors[4]));
  netlist_dp16kd_lane #(.WIDTH(1), .WRITEMODE("READBEFOREWRITE")) u_x1 (.clk, .compared(compared[5]), .errors(errors[5]));
  netlist_dp16kd_lane #(.WIDTH(36)) u_x36 (.clk, .compared(compared[6]), .errors(errors[6]));
  netlist_dp16kd_lane #(.WIDTH(36), .REGMODE("OUTREG"), .CSDECODE("0b010"))
    u_x36_outreg (.clk, .compared(compared[7]), .errors(errors[7]));

  initial begin
    repeat (plusarg_int("cycles", 200000)) @(posedge clk);
    foreach (errors[l]) check(compared[l] > 0 && errors[l] == 0,
                              $sformatf("lane %0d: %0d of %0d reads differ", l, errors[l], compared[l]));
    finish_test();
  end

endmodule
