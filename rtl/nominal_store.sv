module nominal_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        nom_rd_en,
  input  logic [8:0]  nom_rd_addr,
  output logic [63:0] nom_rd_data0,
  output logic [63:0] nom_rd_data1,
  input  logic        nom_req_valid,
  input  logic        nom_req_write,
  input  logic [10:0] nom_req_addr,
  input  logic [23:0] nom_req_wdata,
  output logic        nom_req_ready,
  output logic        nom_rsp_valid,
  output logic [23:0] nom_rsp_data
);

  logic        ring_take;
  logic [8:0]  ring_addr;
  logic [63:0] ring_wmask;

  logic        mem_read0;
  logic        mem_read1;
  logic        mem_write0;
  logic        mem_write1;
  logic [8:0]  mem_addr;
  logic [63:0] mem_rdata0;
  logic [63:0] mem_rdata1;

  logic        read_done;
  logic [47:0] capture0;
  logic [47:0] capture1;
  logic        capture_clk;

  logic        response_pending;
  logic [1:0]  response_select1;
  logic [1:0]  response_select2;
  logic [47:0] response_word;

  // rst_n is the core reset taken at clk edges (nom_rst_n at the top), as are the engine's and the
  // executor's registers that drive the macros, so no reset starts, stops or changes an access between
  // two edges

  // engine reads first, ring requests in the other cycles
  assign ring_take = nom_req_valid & ~nom_rd_en;
  assign nom_req_ready = ring_take;

  // element e of channel ch: macro e[2], word e[1], field e[0]
  assign ring_addr = {nom_req_addr[10:3], nom_req_addr[1]};
  assign ring_wmask = nom_req_addr[0] ? {16'd0, 24'hffffff, 24'd0} : {40'd0, 24'hffffff};

  assign mem_addr = nom_rd_en ? nom_rd_addr : ring_addr;
  assign mem_read0 = nom_rd_en | (ring_take & ~nom_req_write & ~nom_req_addr[2]);
  assign mem_read1 = nom_rd_en | (ring_take & ~nom_req_write & nom_req_addr[2]);
  assign mem_write0 = ring_take & nom_req_write & ~nom_req_addr[2];
  assign mem_write1 = ring_take & nom_req_write & nom_req_addr[2];

  sram_512x64 u_nom_mem0 (
    .clk   (clk),
    .enable(mem_read0 | mem_write0),
    .write (mem_write0),
    .read  (mem_read0),
    .addr  (mem_addr),
    .wdata ({16'd0, nom_req_wdata, nom_req_wdata}),
    .wmask (ring_wmask),
    .rdata (mem_rdata0)
  );

  sram_512x64 u_nom_mem1 (
    .clk   (clk),
    .enable(mem_read1 | mem_write1),
    .write (mem_write1),
    .read  (mem_read1),
    .addr  (mem_addr),
    .wdata ({16'd0, nom_req_wdata, nom_req_wdata}),
    .wmask (ring_wmask),
    .rdata (mem_rdata1)
  );

  // capture at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= mem_read0 | mem_read1;
    end
  end

  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_done),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture0 <= '0;
      capture1 <= '0;
    end else begin
      capture0 <= mem_rdata0[47:0];
      capture1 <= mem_rdata1[47:0];
    end
  end

  // the macro bits above the weight fields are never written, so zeros are driven in their place
  assign nom_rd_data0 = {16'd0, capture0};
  assign nom_rd_data1 = {16'd0, capture1};

  // ring read response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_pending <= 1'b0;
      response_select1 <= '0;
      response_select2 <= '0;
      nom_rsp_valid <= 1'b0;
    end else begin
      response_pending <= ring_take & ~nom_req_write;
      response_select1 <= {nom_req_addr[2], nom_req_addr[0]};
      response_select2 <= response_select1;
      nom_rsp_valid <= response_pending;
    end
  end

  assign response_word = response_select2[1] ? capture1 : capture0;
  assign nom_rsp_data = response_select2[0] ? response_word[47:24] : response_word[23:0];

endmodule
