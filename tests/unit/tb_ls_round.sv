// rnd and sat of the least-squares rounding and the filter input clip, at their range edges
`timescale 1ns/1ps
module tb_ls_round;
  import tb_pkg::*;
  import chest_pkg::*;

  localparam int LS_IN_W = 33;

  logic [LS_IN_W-1:0] ls_value;
  logic [LS_W-1:0]    ls_result;
  logic               ls_clamped;
  logic [INT_W-1:0]   clip_value;
  logic [TWIN_W-1:0]  clip_result;
  logic               clip_clamped;

  ls_round #(.IN_W(LS_IN_W), .SHIFT(LS_SHIFT), .OUT_W(LS_W)) u_ls (
    .value(ls_value), .result(ls_result), .clamped(ls_clamped));
  ls_round #(.IN_W(INT_W), .SHIFT(0), .OUT_W(TWIN_W)) u_clip (
    .value(clip_value), .result(clip_result), .clamped(clip_clamped));

  function automatic longint rnd(longint value, int shift);
    return (shift == 0) ? value : (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int width, output bit clamped);
    longint upper = (longint'(1) <<< (width - 1)) - 1;
    longint lower = -(longint'(1) <<< (width - 1));
    clamped = (value > upper) || (value < lower);
    return (value > upper) ? upper : (value < lower) ? lower : value;
  endfunction

  task automatic check_ls(longint value);
    bit clamped;
    longint expected = sat(rnd(value, LS_SHIFT), LS_W, clamped);
    ls_value = LS_IN_W'(value);
    #1;
    check(ls_result == LS_W'(expected) && ls_clamped == clamped,
          $sformatf("ls %0d: got %0d clamped %0b, want %0d clamped %0b",
                    value, $signed(ls_result), ls_clamped, expected, clamped));
  endtask

  task automatic check_clip(longint value);
    bit clamped;
    longint expected = sat(value, TWIN_W, clamped);
    clip_value = INT_W'(value);
    #1;
    check(clip_result == TWIN_W'(expected) && clip_clamped == clamped,
          $sformatf("clip %0d: got %0d clamped %0b, want %0d clamped %0b",
                    value, $signed(clip_result), clip_clamped, expected, clamped));
  endtask

  // Full-scale products of the least-squares stage, where y = p = -1 - 1j
  // gives the positive I part 2^31 that no channel of the model reaches.
  longint ls_edges[] = '{0, 1, -1, 16383, 16384, -16384, -16385,
                         (longint'(32767) << 15) - 1, longint'(32767) << 15,
                         (longint'(32767) << 15) + 16383, (longint'(32767) << 15) + 16384,
                         -(longint'(32768) << 15), -(longint'(32768) << 15) - 16384,
                         -(longint'(32768) << 15) - 16385,
                         longint'(1) << 31, -(longint'(1) << 31) + 1, -(longint'(1) << 31),
                         (longint'(1) << 32) - 1, -(longint'(1) << 32)};
  longint clip_edges[] = '{0, 1, -1, 65535, 65536, -65536, -65537, 131071, -131072};

  initial begin
    foreach (ls_edges[i]) check_ls(ls_edges[i]);
    foreach (clip_edges[i]) check_clip(clip_edges[i]);

    // random words over the whole input range
    repeat (2000) begin
      check_ls(longint'($signed(LS_IN_W'({$urandom, $urandom}))));
      check_clip(longint'($signed(INT_W'($urandom))));
    end

    finish_test();
  end

endmodule
