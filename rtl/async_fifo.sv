module async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_BITS = 3
) (
  input  logic             scan_en,
  // the storage has a reset of its own (ring_cdc gives the request FIFO the reset of its clk end, and the
  // response FIFO, written on clk, the core reset)
  input  logic             store_rst_n,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_pop,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] wr_bin_next;
  logic [ADDR_BITS:0] wr_gray_next;
  logic [ADDR_BITS:0] rd_gray_sync;
  logic               wr_load;

  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_bin_next;
  logic [ADDR_BITS:0] rd_gray_next;
  logic [ADDR_BITS:0] wr_gray_sync;
  logic               rd_take;

  logic [DEPTH-1:0][WIDTH-1:0] words;

  // write pointer
  // the binary count is decoded from the Gray register, so that no flop of the
  // pointer is a copy of another and synthesis keeps every synchronized bit
  always_comb begin
    wr_bin[ADDR_BITS] = wr_gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      wr_bin[i] = wr_bin[i+1] ^ wr_gray[i];
    end
  end

  assign wr_full = wr_gray == {~rd_gray_sync[ADDR_BITS:ADDR_BITS-1], rd_gray_sync[ADDR_BITS-2:0]};
  assign wr_load = wr_push && !wr_full;
  assign wr_bin_next = wr_bin + {{ADDR_BITS{1'b0}}, wr_load};
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_gray <= '0;
    end else begin
      wr_gray <= wr_gray_next;
    end
  end

  sync_2ff #(
    .WIDTH(ADDR_BITS + 1)
  ) u_rd_gray_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_gray),
    .q    (rd_gray_sync)
  );

  // storage
  for (genvar w = 0; w < DEPTH; w++) begin : g_word
    logic             word_load;
    logic             word_clk;
    logic [WIDTH-1:0] word;

    assign word_load = wr_load && (wr_bin[ADDR_BITS-1:0] == w);

    clock_gate u_gate (
      .clk        (wr_clk),
      .enable     (word_load),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk or negedge store_rst_n) begin
      if (!store_rst_n) begin
        word <= '0;
      end else begin
        word <= wr_data;
      end
    end

    assign words[w] = word;
  end

  // read pointer
  always_comb begin
    rd_bin[ADDR_BITS] = rd_gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      rd_bin[i] = rd_bin[i+1] ^ rd_gray[i];
    end
  end

  assign rd_empty = rd_gray == wr_gray_sync;
  assign rd_take = rd_pop && !rd_empty;
  assign rd_bin_next = rd_bin + {{ADDR_BITS{1'b0}}, rd_take};
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_gray <= '0;
    end else begin
      rd_gray <= rd_gray_next;
    end
  end

  sync_2ff #(
    .WIDTH(ADDR_BITS + 1)
  ) u_wr_gray_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_gray),
    .q    (wr_gray_sync)
  );

  // the word at the read pointer is only used once wr_gray_sync shows it
  assign rd_data = words[rd_bin[ADDR_BITS-1:0]];

endmodule
