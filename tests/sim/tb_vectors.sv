`timescale 1ns/1ps
// Readers of the model's stage files (bx, vec, thr, dd, spread) and their record keys
package tb_vectors;
  import tb_pkg::*;

  typedef struct {
    int slot;
    int pilot;
    int beam;
    int re;
    int im;
  } bx_t;

  typedef struct {
    longint power;
    longint window;
  } sums_t;

  typedef struct {
    int slot;
    int group;
    longint noise;
    longint threshold;
    int noise_class;
    logic [3:0][31:0] mask;
    logic [13:0] window;
  } thr_t;

  typedef struct {
    int slot;
    int group;
    int layer;
    int rank;
    logic [13:0] figure;
  } spread_t;

  function automatic longint vec_key(int slot, int group, int layer, int beam);
    return ((longint'(slot) * 16 + group) * 4 + layer) * 32 + beam;
  endfunction

  function automatic longint dd_key(int slot, int group, int layer, int rank, int pilot);
    return (((longint'(slot) * 16 + group) * 4 + layer) * 8 + rank) * 48 + pilot;
  endfunction

  function automatic int open_case(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) abort_test({"cannot open ", path});
    return fd;
  endfunction

  function automatic logic [35:0] word36(int re, int im);
    return {18'(im), 18'(re)};
  endfunction

  // window word: mode in bit 13, length (1 to 64) in 12:6, start in 5:0
  function automatic logic [13:0] window_word(int start, int length, int mode);
    if (start < 0 || start > 63 || length < 1 || length > 64 || mode < 0 || mode > 1)
      abort_test($sformatf("no such window: start %0d length %0d mode %0d", start, length, mode));
    return {1'(mode), 7'(length), 6'(start)};
  endfunction

  // config.txt holds "name value" lines
  function automatic longint config_value(string path, string name);
    int fd = open_case(path);
    string line, key;
    longint value;
    while ($fgets(line, fd) > 0)
      if ($sscanf(line, "%s %d", key, value) == 2 && key == name) begin
        $fclose(fd);
        return value;
      end
    $fclose(fd);
    abort_test({"no ", name, " in ", path});
    return 0;
  endfunction

  // bx rows are "slot layer pilot beam I Q", pilot 0 to 767 of the slot
  function automatic void read_bx(string path, ref bx_t lanes[4][$]);
    int fd = open_case(path);
    int slot, layer, pilot, beam, re, im;
    while ($fscanf(fd, "%d %d %d %d %d %d", slot, layer, pilot, beam, re, im) == 6)
      lanes[layer].push_back('{slot, pilot, beam, re, im});
    $fclose(fd);
    if (lanes[0].size() == 0) abort_test({"no rows in ", path});
  endfunction

  // vec rows are "slot group layer beam power window"
  function automatic void read_vec(string path, ref sums_t sums[longint]);
    int fd = open_case(path);
    int slot, group, layer, beam;
    longint power, window;
    while ($fscanf(fd, "%d %d %d %d %d %d", slot, group, layer, beam, power, window) == 6)
      sums[vec_key(slot, group, layer, beam)] = '{power, window};
    $fclose(fd);
    if (sums.num() == 0) abort_test({"no rows in ", path});
  endfunction

  function automatic logic [13:0] config_window(string path);
    return window_word(int'(config_value(path, "window_start")), int'(config_value(path, "window_length")),
                       int'(config_value(path, "window_mode")));
  endfunction

  // thr rows are "slot group noise threshold class mask0 mask1 mask2 mask3
  // start length mode". A row without the window is a release 1 file and
  // stops the run, because its columns would shift into the next row.
  function automatic void read_thr(string path, ref thr_t groups[$]);
    int fd = open_case(path);
    string line;
    thr_t row;
    int start, length, mode;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%d %d %d %d %d %h %h %h %h %d %d %d", row.slot, row.group, row.noise,
                  row.threshold, row.noise_class, row.mask[0], row.mask[1], row.mask[2], row.mask[3],
                  start, length, mode) != 12)
        abort_test({"thr row without its window in ", path, ": ", line});
      row.window = window_word(start, length, mode);
      groups.push_back(row);
    end
    $fclose(fd);
    if (groups.size() == 0) abort_test({"no rows in ", path});
  endfunction

  // spread rows are "slot group layer rank M0 M1 M2 figure", in the order
  // slot, group, layer, rank
  function automatic void read_spread(string path, ref spread_t records[$]);
    int fd = open_case(path);
    string line;
    spread_t row;
    longint m0, m1, m2, figure;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%d %d %d %d %d %d %d %d", row.slot, row.group, row.layer, row.rank, m0, m1, m2,
                  figure) != 8)
        abort_test({"bad spread row in ", path, ": ", line});
      row.figure = 14'(figure);
      records.push_back(row);
    end
    $fclose(fd);
    if (records.size() == 0) abort_test({"no rows in ", path});
  endfunction

  // dd rows are "slot group layer rank pilot I Q"
  function automatic void read_dd(string path, ref logic [35:0] points[longint]);
    int fd = open_case(path);
    int slot, group, layer, rank, pilot, re, im;
    while ($fscanf(fd, "%d %d %d %d %d %d %d", slot, group, layer, rank, pilot, re, im) == 7)
      points[dd_key(slot, group, layer, rank, pilot)] = word36(re, im);
    $fclose(fd);
    if (points.num() == 0) abort_test({"no rows in ", path});
  endfunction

  // beams of a mask in ascending order, as the info record lists them
  function automatic logic [7:0][4:0] mask_beams(logic [31:0] mask);
    logic [7:0][4:0] beams = '0;
    int rank = 0;
    for (int beam = 0; beam < 32; beam++)
      if (mask[beam] && rank < 8) beams[rank++] = 5'(beam);
    return beams;
  endfunction

endpackage
