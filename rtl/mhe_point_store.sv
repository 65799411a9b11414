// ----------------------------------------------------------------------
// mhe_point_store.sv    Four point SRAM banks and read register
// ----------------------------------------------------------------------

module mhe_point_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [63:0] rd_pair
);

  // ----------------------------------------------------------------------
  // Macro input registers
  // ----------------------------------------------------------------------

  // Ingest and the sequencer never overlap, since the sequencer reads only a
  // stored frame and ingest takes no pair while one is stored. Writes win.
  logic [3:0]  bank_en_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic [1:0]  bank;

  assign bank = wr_en ? wr_addr[9:8] : rd_addr[9:8];

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_en_q <= '0;
      write_q   <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) bank_en_q[b] <= (wr_en | rd_en) & (bank == 2'(b));
      write_q <= wr_en;
    end
  end

  always_ff @(posedge clk) begin
    addr_q  <= wr_en ? wr_addr[7:0] : rd_addr[7:0];
    wdata_q <= wr_data;
  end

  // ----------------------------------------------------------------------
  // Banks and read registers
  // ----------------------------------------------------------------------

  logic [63:0] bank_rdata [4];
  logic [63:0] bank_word [4];
  logic [3:0]  read_q;
  logic [3:0]  select_q;

  mhe_sram_256x64 u_point_bank0 (
    .clk   (clk),
    .en    (bank_en_q[0]),
    .we    (write_q),
    .addr  (addr_q),
    .wdata (wdata_q),
    .rdata (bank_rdata[0])
  );

  mhe_sram_256x64 u_point_bank1 (
    .clk   (clk),
    .en    (bank_en_q[1]),
    .we    (write_q),
    .addr  (addr_q),
    .wdata (wdata_q),
    .rdata (bank_rdata[1])
  );

  mhe_sram_256x64 u_point_bank2 (
    .clk   (clk),
    .en    (bank_en_q[2]),
    .we    (write_q),
    .addr  (addr_q),
    .wdata (wdata_q),
    .rdata (bank_rdata[2])
  );

  mhe_sram_256x64 u_point_bank3 (
    .clk   (clk),
    .en    (bank_en_q[3]),
    .we    (write_q),
    .addr  (addr_q),
    .wdata (wdata_q),
    .rdata (bank_rdata[3])
  );

  // Each bank output is captured on the edge after its read, stalled or not,
  // and held until the next read of that bank.
  always_ff @(posedge clk) begin
    if (rst) read_q <= '0;
    else     read_q <= bank_en_q & {4{~write_q}};
  end

  for (genvar b = 0; b < 4; b++) begin : g_word
    logic        word_clk;
    logic [63:0] word_q;

    mhe_clock_gate u_word_gate (
      .clk     (clk),
      .en      (read_q[b]),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= bank_rdata[b];
    end

    assign bank_word[b] = word_q;
  end

  // One-hot bank select, zero until the first read so that a null token
  // after reset carries a defined pair
  always_ff @(posedge clk) begin
    if (rst)          select_q <= '0;
    else if (|read_q) select_q <= read_q;
  end

  always_comb begin
    rd_pair = '0;
    for (int b = 0; b < 4; b++) rd_pair = rd_pair | (bank_word[b] & {64{select_q[b]}});
  end

endmodule
