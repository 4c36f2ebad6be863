// Two clock domains with a Gray count, a held word and reset synchronizers
module two_clocks (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_n,
  output logic [3:0] q
);

  logic rst_a_n, rst_b_n;

  reset_sync u_rst_a (.clk(clk_a), .rst_n_in(rst_n), .rst_n(rst_a_n));
  reset_sync u_rst_b (.clk(clk_b), .rst_n_in(rst_n), .rst_n(rst_b_n));

  // clk_a side
  logic [3:0] count, gray, word;

  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      count <= '0;
      gray  <= '0;
      word  <= 4'd5;
    end else begin
      count <= count + 1'b1;
      gray  <= (count + 1'b1) ^ ((count + 1'b1) >> 1);
      if (count == '0) word <= {word[2:0], word[3] ^ word[2]};
    end
  end

  // clk_b side
  logic [3:0] gray_b;

  sync_bits #(.WIDTH(4)) u_gray_sync (.clk(clk_b), .rst_n(rst_b_n), .d(gray), .q(gray_b));

  two_clocks_take u_take (.clk(clk_b), .rst_n(rst_b_n), .take(gray_b == 4'b1000), .word, .gray(gray_b), .q);

endmodule

// The word is taken well after the count has passed zero, so it is settled.
module two_clocks_take (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       take,
  input  logic [3:0] word,
  input  logic [3:0] gray,
  output logic [3:0] q
);

  logic [3:0] held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      q    <= '0;
    end else begin
      if (take) held <= word;
      q <= held ^ gray;
    end
  end

endmodule
