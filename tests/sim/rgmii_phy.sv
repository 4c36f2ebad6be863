`timescale 1ps/1ps
// Host side of the RGMII port: plays a frame script and checks the responses
module rgmii_phy (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);
  import tb_pkg::*;

  real period_ps = 8000.0;
  int responses = 0;
  int bad_responses = 0;
  int failed_results = 0;
  int script_frames = 0;
  logic [31:0] last_read;

  // Scripts and commands take turns on the receive pins
  bit sending = 0;

  initial begin
    realtime start = $realtime;
    rxc = 0;
    for (longint k = 1; ; k++) begin
      #(longint'(start + k * period_ps / 2) - longint'($realtime));
      rxc = !rxc;
    end
  end

  // The PHY delays RXC by 2 ns in its internal-delay mode, so data change a
  // quarter period ahead of each RXC edge.
  task automatic send_byte(logic [7:0] value, logic valid);
    @(negedge rxc);
    #(longint'(period_ps / 4));
    rxd = value[3:0];
    rx_ctl = valid;
    @(posedge rxc);
    #(longint'(period_ps / 4));
    rxd = value[7:4];
    rx_ctl = valid;
  endtask

  // Script lines: "D bb" a byte on the wire, "W n" n idle cycles (hex), and
  // "A n" wait until n responses have arrived in all. The first byte goes out
  // in the RXC cycle after the call.
  task automatic play(string path, longint timeout_ps);
    int fd = $fopen(path, "r");
    string line;
    byte kind;
    int value;
    if (fd == 0) abort_test({"cannot open ", path});
    wait (!sending);
    sending = 1;
    rxd = '0;
    rx_ctl = 0;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%c %h", kind, value) != 2) abort_test({"bad script line ", line});
      case (kind)
        "D": send_byte(8'(value), 1);
        "W": begin
          repeat (value) send_byte(8'h00, 0);
          script_frames++;
        end
        "A": begin
          realtime limit = $realtime + timeout_ps;
          while (responses + bad_responses < value && $realtime < limit) @(posedge rxc);
          if (responses + bad_responses < value)
            abort_test($sformatf("host: response %0d did not arrive", value));
        end
        default: abort_test({"bad script line ", line});
      endcase
    end
    $fclose(fd);
    sending = 0;
  endtask

  // Command frames built here, numbered from 4000 so they never meet a
  // script's sequence numbers
  localparam logic [7:0] FRAME_HEAD [14] = '{8'h02, 8'h51, 8'h43, 8'h48, 8'h45, 8'h01,
                                             8'h02, 8'h00, 8'h00, 8'h00, 8'haa, 8'h01, 8'h88, 8'hb5};
  logic [15:0] next_number = 16'h4000;
  int answered_number = -1;
  logic [31:0] answer [$];

  task automatic send_frame(logic [7:0] body[$]);
    logic [31:0] crc = 32'hFFFFFFFF;
    while (body.size() < 60) body.push_back(8'h00);
    foreach (body[i]) crc = crc32_byte(crc, body[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) body.push_back(crc[8*i +: 8]);
    repeat (7) send_byte(8'h55, 1);
    send_byte(8'hD5, 1);
    foreach (body[i]) send_byte(body[i], 1);
    repeat (12) send_byte(8'h00, 0);
  endtask

  // One frame of commands, waiting for its answer. The result words of the
  // answer (opcode and status, address, read data) come back in results.
  task automatic run_commands(int count, logic [31:0] words[$], output logic [31:0] results[$]);
    logic [7:0] body[$];
    logic [15:0] number;
    realtime limit;
    wait (!sending);
    sending = 1;
    number = next_number;
    next_number++;
    foreach (FRAME_HEAD[i]) body.push_back(FRAME_HEAD[i]);
    words.push_front({number, 8'h43, 8'(count)});
    foreach (words[i])
      for (int b = 3; b >= 0; b--) body.push_back(words[i][8*b +: 8]);
    rxd = '0;
    rx_ctl = 0;
    send_frame(body);
    sending = 0;
    limit = $realtime + 5.0e9;
    while (answered_number != int'(number) && $realtime < limit) @(posedge rxc);
    if (answered_number != int'(number)) abort_test($sformatf("host: no answer to frame %h", number));
    results = answer;
  endtask

  task automatic write_registers(int address, logic [31:0] values[$]);
    logic [31:0] results[$];
    values.push_front(32'(address));
    values.push_front(32'h0100_0000 | 32'(values.size() - 1));
    run_commands(1, values, results);
  endtask

  // Read data only, shorter than count if the command stopped early
  task automatic read_words(bit sdram, int address, int count, output logic [31:0] values[$]);
    logic [31:0] results[$];
    logic [31:0] words[$];
    words.push_back({sdram ? 8'h04 : 8'h02, 8'h00, 16'(count)});
    words.push_back(32'(address));
    run_commands(1, words, results);
    values.delete();
    for (int i = 2; i < results.size(); i++) values.push_back(results[i]);
  endtask

  // Response frames: FCS, kind 52 and every result status ok
  logic [7:0] frame [$];
  logic [3:0] low_nibble;
  logic tx_valid = 0;

  function automatic logic [31:0] word_at(int index);
    return {frame[index], frame[index + 1], frame[index + 2], frame[index + 3]};
  endfunction

  function automatic void take_frame();
    logic [31:0] crc = 32'hFFFFFFFF;
    int start, count, at;
    for (start = 0; start < frame.size() && frame[start] != 8'hD5; start++);
    start++;
    for (int i = start; i < frame.size(); i++) crc = crc32_byte(crc, frame[i]);
    if (frame.size() < start + 64 || crc != 32'hDEBB20E3 || word_at(start + 12)[31:16] != 16'h88B5 ||
        frame[start + 16] != 8'h52) begin
      bad_responses++;
      return;
    end
    count = frame[start + 17];
    at = start + 18;
    answer.delete();
    for (int c = 0; c < count; c++) begin
      logic [31:0] result = word_at(at);
      if (result[23:16] != 0) failed_results++;
      at += 8;
      if (result[31:24] == 8'h02 || result[31:24] == 8'h04) begin
        if (result[15:0] != 0) last_read = word_at(at);
        at += 4 * int'(result[15:0]);
      end
    end
    for (int i = start + 18; i < at && i + 3 < frame.size(); i += 4) answer.push_back(word_at(i));
    answered_number = int'(word_at(start + 14)[31:16]);
    responses++;
  endfunction

  always @(posedge txc) begin
    #2000;
    low_nibble = txd;
    tx_valid = tx_ctl;
  end

  always @(negedge txc) begin
    #2000;
    if (tx_valid) frame.push_back({txd, low_nibble});
    else if (frame.size() != 0) begin
      take_frame();
      frame.delete();
    end
  end

endmodule
