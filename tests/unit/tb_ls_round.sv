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

  function automatic void judge(string name, longint value, longint got, bit got_clamped, int shift, int width);
    bit clamped;
    longint expected = sat(rnd(value, shift), width, clamped);
    check(got == expected && got_clamped == clamped,
          $sformatf("%s %0d: got %0d clamped %0b, want %0d clamped %0b",
                    name, value, got, got_clamped, expected, clamped));
  endfunction

  task automatic apply(longint ls_in, longint clip_in);
    ls_value = LS_IN_W'(ls_in);
    clip_value = INT_W'(clip_in);
    #1;
    judge("ls", ls_in, longint'($signed(ls_result)), ls_clamped, LS_SHIFT, LS_W);
    judge("clip", clip_in, longint'($signed(clip_result)), clip_clamped, 0, TWIN_W);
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
    foreach (ls_edges[i]) apply(ls_edges[i], 0);
    foreach (clip_edges[i]) apply(0, clip_edges[i]);

    // random words over the whole input range
    repeat (2000) apply(longint'($signed(LS_IN_W'({$urandom, $urandom}))), longint'($signed(INT_W'($urandom))));

    finish_test();
  end

endmodule
