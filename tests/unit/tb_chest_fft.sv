`timescale 1ns/1ps
// chest_fft against the bit-exact transform, with input gaps, enable stalls and drain
module tb_chest_fft #(
  parameter int TRANSFORM = 1  // 0 beam, 1 delay (inverse), 2 back
);
  import chest_pkg::*;
  import tb_pkg::*;

  localparam int N = TRANSFORM == 0 ? N_BEAM : N_TAP;
  localparam bit INVERSE = TRANSFORM == 1;
  localparam logic [5:0] SHIFT = TRANSFORM == 0 ? 6'(BX_SHIFT) : TRANSFORM == 1 ? IFFT_SHIFT : FFT_SHIFT;
  localparam int TAG_W = 8;

  logic clk = 0;
  logic rst_n = 0;
  logic en = 0;
  logic drain = 0;
  logic in_valid = 0;
  logic [2*INT_W-1:0] in_data = '0;
  logic [TAG_W-1:0] in_tag = '0;
  logic out_valid;
  logic [2*INT_W-1:0] out_data;
  logic [$clog2(N)-1:0] out_index;
  logic [TAG_W-1:0] out_tag;
  logic busy;
  logic [5:0] sat_events;

`ifdef NETLIST
  chest_fft dut (.*);
`else
  chest_fft #(.N(N), .INVERSE(INVERSE), .SHIFT(SHIFT), .TAG_W(TAG_W)) dut (.*);
`endif

  always #10 clk = !clk;

  logic [63:0] inputs[$];
  logic [63:0] expected[$];
  logic [63:0] limits[$];
  int frames;
  int received = 0;
  int mismatches = 0;
  int saturations = 0;
  bit seen [int];

  // outputs leave in bit-reversed order, so they are placed by bin
  always @(posedge clk) begin
    if (rst_n && en && out_valid) begin
      automatic int slot = int'(out_tag) * N + int'(out_index);
      if (seen.exists(slot)) check(0, $sformatf("frame %0d bin %0d came twice", out_tag, out_index));
      seen[slot] = 1;
      if (out_data !== expected[slot][2*INT_W-1:0]) begin
        if (mismatches < 10)
          $display("frame %0d bin %0d: got %h, expected %h", out_tag, out_index, out_data,
                   expected[slot][2*INT_W-1:0]);
        mismatches++;
      end
      received++;
    end
    if (rst_n && en) saturations += int'(sat_events);
  end

  initial begin
    string cases = plusarg_string("cases", "");
    int stall = plusarg_int("stall", 20);
    int gap = plusarg_int("gap", 30);
    read_hex({cases, "/in.hex"}, inputs);
    read_hex({cases, "/out.hex"}, expected);
    read_hex({cases, "/sat.txt"}, limits);
    frames = inputs.size() / N;
    if (frames > 256 || expected.size() != inputs.size()) abort_test("vector files do not match");

    repeat (3) @(posedge clk);
    rst_n = 1;
    for (int i = 0; i < inputs.size(); i++) begin
      @(negedge clk);
      en = !chance(stall);
      drain = chance(10);
      in_valid = 0;
      while (chance(gap)) begin
        @(negedge clk);
        en = !chance(stall);
      end
      in_valid = 1;
      in_data = inputs[i][2*INT_W-1:0];
      in_tag = TAG_W'(i / N);
      @(posedge clk);
      while (!en) begin
        @(negedge clk);
        en = !chance(stall);
        @(posedge clk);
      end
    end
    @(negedge clk);
    in_valid = 0;
    drain = 1;
    for (int wait_cycles = 0; wait_cycles < 20 * N && received < inputs.size(); wait_cycles++) begin
      @(negedge clk);
      en = !chance(stall);
    end
    $display("%0d frames, %0d outputs, %0d saturations", frames, received, saturations);
    check(received == inputs.size(), $sformatf("%0d of %0d outputs arrived", received, inputs.size()));
    check(mismatches == 0, $sformatf("%0d outputs differ from the model", mismatches));
    check(saturations == int'(limits[0]), $sformatf("%0d saturation events, model has %0d",
                                                     saturations, limits[0]));
    finish_test();
  end

endmodule
