// Output link: core output stream to the bank 3 LVDS pins, under credit
//
// The packer fills 256-word blocks of a four-block store on core_clk, and the
// framer sends each whole block on link_tx_clk when the far end has credit
// for it. The store is a dual-clock RAM under Gray pointers, so a block is
// visible to the framer only after all its words and its descriptor are
// written. Its pointers take only the board and lock reset, so whole blocks
// outlive a reset of either side alone. Ten ODDRX2F cells put out the link
// words on the 250 MHz edge clock.
module link_tx #(
  parameter int CAPACITY = 16,
  parameter int FRESH_CYCLES = 360
) (
  // core output stream
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        store_rst_n,
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [63:0] out_data,
  input  logic        out_sos,
  input  logic        out_eos,

  // status on core_clk
  output logic        tx_running,
  output logic        tx_training,
  output logic [3:0]  tx_epoch,
  output logic [7:0]  tx_slots_cut,
  output logic [7:0]  tx_credit_errors,
  output logic [31:0] tx_resyncs,
  output logic [31:0] tx_blocks_sent,

  // link clocks
  input  logic        link_tx_clk,
  input  logic        link_tx_eclk,
  input  logic        link_tx_rst_n,
  input  logic        link_tx_gear_rst,

  // pins
  output logic        lvds_out_clk,
  output logic        lvds_out_frame,
  output logic [7:0]  lvds_out_data,
  input  logic        lvds_out_credit
);

  localparam int SLOT_BITS = 2;
  localparam int SLOTS = 2 ** SLOT_BITS;

  // block store
  logic                 wr_run, wr_free, push;
  logic [SLOT_BITS-1:0] wr_slot;
  logic                 rd_run, rd_avail, pop;
  logic [SLOT_BITS-1:0] rd_slot;
  logic                 ram_write;
  logic [SLOT_BITS+6:0] ram_write_address, ram_read_address;
  logic [63:0]          ram_write_data, ram_read_data;
  logic                 descriptor_write;
  logic [9:0]           descriptor_in;
  logic [9:0]           descriptors [SLOTS];

  async_fifo_ctrl #(.ADDR_W(SLOT_BITS)) u_store_ctrl (
    .wr_clk(core_clk), .wr_rst_n(store_rst_n), .wr_push(push), .wr_ready(wr_free),
    .wr_index(wr_slot), .wr_run,
    .rd_clk(link_tx_clk), .rd_rst_n(store_rst_n), .rd_pop(pop), .rd_avail,
    .rd_index(rd_slot), .rd_run
  );

  egress_store_ram u_store_ram (
    .wr_clk(core_clk), .wr_en(ram_write), .wr_addr(ram_write_address), .wr_data(ram_write_data),
    .rd_clk(link_tx_clk), .rd_addr(ram_read_address), .rd_data(ram_read_data)
  );

  // Descriptors are written on core_clk and read on link_tx_clk. A slot is
  // read only after its pushed pointer has crossed, like the RAM words.
  always_ff @(posedge core_clk)
    if (descriptor_write) descriptors[wr_slot] <= descriptor_in;

  egress_packer #(.SLOT_BITS(SLOT_BITS)) u_packer (
    .clk(core_clk), .rst_n(core_rst_n),
    .in_valid(out_valid), .in_ready(out_ready), .in_data(out_data), .in_sos(out_sos),
    .in_eos(out_eos),
    .store_run(wr_run), .store_free(wr_free), .store_slot(wr_slot), .store_push(push),
    .ram_write, .ram_address(ram_write_address), .ram_data(ram_write_data),
    .descriptor_write, .descriptor(descriptor_in)
  );

  // credit messages
  logic       message_valid, message_train, message_error;
  logic [5:0] message_freed;
  logic [3:0] message_epoch;

  credit_receiver u_credit (
    .clk(link_tx_clk), .rst_n(link_tx_rst_n), .credit_pin(lvds_out_credit),
    .message_valid, .message_freed, .message_epoch, .message_train, .message_error
  );

  // framing
  logic [31:0] tx_word;
  logic [3:0]  tx_frame;
  logic        running, training, slot_cut, block_sent, resync_asked;
  logic [3:0]  epoch;

  egress_framer #(
    .SLOT_BITS(SLOT_BITS), .CAPACITY(CAPACITY), .FRESH_CYCLES(FRESH_CYCLES)
  ) u_framer (
    .clk(link_tx_clk), .rst_n(link_tx_rst_n),
    .store_run(rd_run), .store_avail(rd_avail), .store_slot(rd_slot),
    .store_descriptor(descriptors[rd_slot]), .store_pop(pop),
    .ram_address(ram_read_address), .ram_data(ram_read_data),
    .message_valid, .message_freed, .message_epoch, .message_train,
    .tx_word, .tx_frame, .running, .training, .epoch, .slot_cut, .block_sent, .resync_asked
  );

  // serializer, one register stage ahead of the I/O cells
  logic [3:0] pin_bits [10];

  always_ff @(posedge link_tx_clk) begin
    for (int pair = 0; pair < 8; pair++) pin_bits[pair] <= tx_word[4*pair +: 4];
    pin_bits[8] <= tx_frame;
    pin_bits[9] <= 4'b0101;
  end

  logic [9:0] pins;

  for (genvar pair = 0; pair < 10; pair++) begin : g_oddr
    ODDRX2F u_oddr (
      .SCLK(link_tx_clk), .ECLK(link_tx_eclk), .RST(link_tx_gear_rst),
      .D0(pin_bits[pair][0]), .D1(pin_bits[pair][1]), .D2(pin_bits[pair][2]),
      .D3(pin_bits[pair][3]), .Q(pins[pair])
    );
  end

  assign lvds_out_data  = pins[7:0];
  assign lvds_out_frame = pins[8];
  assign lvds_out_clk   = pins[9];

  // Status counters. Each event toggles a flop on link_tx_clk, and the
  // counters run on core_clk from the synchronized toggles. Events of one kind
  // are at least 40 link_tx_clk cycles apart (a bad credit message ends no
  // sooner than eight bits after its falling edge), far more than the five a
  // toggle needs to cross. The counters take only the board
  // and lock reset, so they count through a reset of either domain alone.
  localparam int COUNTERS = 4;

  logic [COUNTERS-1:0] events, toggles, toggles_core, toggles_seen;
  logic [COUNTERS-1:0][31:0] counts;
  logic resync_seen;
  logic status_rst_n;

  assign events = {resync_asked && !resync_seen, block_sent, message_error, slot_cut};

  reset_sync u_status_rst (.clk(link_tx_clk), .rst_n_in(store_rst_n), .rst_n(status_rst_n));

  always_ff @(posedge link_tx_clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      resync_seen <= 1'b0;
      toggles     <= '0;
    end else begin
      resync_seen <= resync_asked;
      toggles     <= toggles ^ events;
    end
  end

  sync_bits #(.WIDTH(COUNTERS)) u_event_sync (
    .clk(core_clk), .rst_n(store_rst_n), .d(toggles), .q(toggles_core)
  );

  always_ff @(posedge core_clk or negedge store_rst_n) begin
    if (!store_rst_n) begin
      toggles_seen <= '0;
      counts       <= '0;
    end else begin
      toggles_seen <= toggles_core;
      for (int i = 0; i < COUNTERS; i++)
        if (toggles_core[i] != toggles_seen[i]) counts[i] <= counts[i] + 32'd1;
    end
  end

  assign tx_slots_cut     = counts[0][7:0];
  assign tx_credit_errors = counts[1][7:0];
  assign tx_blocks_sent   = counts[2];
  assign tx_resyncs       = counts[3];

  sync_bits #(.WIDTH(6)) u_status_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d({running, training, epoch}),
    .q({tx_running, tx_training, tx_epoch})
  );

endmodule
