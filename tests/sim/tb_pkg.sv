`timescale 1ps/1ps
// Checks, link CRCs and the closing count shared by every testbench
package tb_pkg;

  int unsigned passed = 0;
  int unsigned failed = 0;
  int unsigned shown = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (shown < 40) $display("FAIL %s", what);
      shown++;
    end
  endfunction

  // A run that checked nothing has not shown anything, so it fails too.
  function automatic void finish_test();
    if (passed == 0 && failed == 0) begin
      failed = 1;
      $display("FAIL no check ran");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "testbench failed");
    $finish;
  endfunction

  function automatic void abort_test(string why);
    $display("FAIL %s", why);
    failed++;
    finish_test();
  endfunction

  function automatic int plusarg_int(string name, int default_value);
    int value;
    if ($value$plusargs({name, "=%d"}, value)) return value;
    return default_value;
  endfunction

  function automatic real plusarg_real(string name, real default_value);
    real value;
    if ($value$plusargs({name, "=%f"}, value)) return value;
    return default_value;
  endfunction

  function automatic string plusarg_string(string name, string default_value);
    string value;
    if ($value$plusargs({name, "=%s"}, value)) return value;
    return default_value;
  endfunction

  function automatic bit chance(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  // CRC-32 of IEEE 802.3, reflected, one byte at a time
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    crc ^= {24'd0, data};
    for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [63:0] word, int bytes);
    for (int i = 0; i < bytes; i++) crc = crc32_byte(crc, word[8*i +: 8]);
    return crc;
  endfunction

  // Credit message CRC-4, x^4 + x + 1 from zero. The data bits enter in wire
  // order (least significant first) and the register is shifted towards bit 3.
  function automatic logic [3:0] crc4(logic [10:0] data);
    logic [3:0] crc = '0;
    for (int i = 0; i < 11; i++) begin
      logic feedback = data[i] ^ crc[3];
      crc = {crc[2:0], 1'b0} ^ (feedback ? 4'b0011 : 4'b0000);
    end
    return crc;
  endfunction

  // Frame pair patterns, bit 0 first on the wire
  localparam logic [3:0] FRAME_HEADER = 4'b1110;
  localparam logic [3:0] FRAME_PAYLOAD = 4'b1010;
  localparam logic [3:0] FRAME_IDLE = 4'b1100;
  localparam logic [3:0] FRAME_TRAINING = 4'b1000;

  // Hex files of one word a line. A missing or empty file ends the run.
  // Icarus takes no ref argument, and the four-state run does without this.
`ifndef __ICARUS__
  function automatic void read_hex(string path, ref logic [63:0] words[$]);
    int fd;
    logic [63:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) abort_test({"cannot open ", path});
    while ($fscanf(fd, "%h", value) == 1) words.push_back(value);
    $fclose(fd);
    if (words.size() == 0) abort_test({"no words in ", path});
  endfunction
`endif

endpackage
