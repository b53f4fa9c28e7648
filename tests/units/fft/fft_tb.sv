// ============================================================================
// fft_tb.sv  FFT unit testbench with gated clock and memories
// ============================================================================
module fft_tb (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  output logic             busy,
  output logic             head_busy,
  output logic             clock_enable,
  output logic             requests_idle,
  input  logic             load_tail_en,
  input  logic [8:0]       load_tail_addr,
  input  logic [31:0]      load_tail_data,
  input  logic [1:0]       load_work_en,
  input  logic [1:0][8:0]  load_work_addr,
  input  logic [1:0][31:0] load_work_data,
  input  logic [1:0]       dump_en,
  input  logic [1:0][8:0]  dump_addr,
  output logic [1:0][31:0] dump_data
);

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------
  logic gate_open;
  logic fft_clk;

  always_latch begin
    if (!clk) begin
      gate_open = clock_enable;
    end
  end

  assign fft_clk = clk & gate_open;

  // --------------------------------------------------------------------------
  // Unit under test
  // --------------------------------------------------------------------------
  logic             head_rd_en;
  logic [8:0]       head_rd_addr;
  logic [31:0]      head_rd_data;
  logic [1:0]       work_rd_en;
  logic [1:0][8:0]  work_rd_addr;
  logic [1:0][31:0] work_rd_data;
  logic [1:0]       work_wr_en;
  logic [1:0][8:0]  work_wr_addr;
  logic [1:0][31:0] work_wr_data;

  ektara_fft u_fft (
    .clk          (fft_clk),
    .rst_n        (rst_n),
    .clock_enable (clock_enable),
    .start        (start),
    .busy         (busy),
    .head_busy    (head_busy),
    .head_rd_en   (head_rd_en),
    .head_rd_addr (head_rd_addr),
    .head_rd_data (head_rd_data),
    .work_rd_en   (work_rd_en),
    .work_rd_addr (work_rd_addr),
    .work_rd_data (work_rd_data),
    .work_wr_en   (work_wr_en),
    .work_wr_addr (work_wr_addr),
    .work_wr_data (work_wr_data)
  );

  // The memory ports OR the requests of the FFT and the testbench, as the
  // top does, so an FFT output left non-zero while idle corrupts the dump.
  assign requests_idle = !head_rd_en && head_rd_addr == '0
                         && work_rd_en == '0 && work_rd_addr == '0
                         && work_wr_en == '0 && work_wr_addr == '0 && work_wr_data == '0;

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------
  ektara_sram_dual u_tail (
    .clk           (clk),
    .scan_mode     (1'b0),
    .read_enable   (head_rd_en),
    .read_address  (head_rd_addr),
    .read_data     (head_rd_data),
    .write_enable  (load_tail_en),
    .write_address (load_tail_addr),
    .write_data    (load_tail_data)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_work
    ektara_sram_dual u_work (
      .clk           (clk),
      .scan_mode     (1'b0),
      .read_enable   (work_rd_en[bank] | dump_en[bank]),
      .read_address  (work_rd_addr[bank] | dump_addr[bank]),
      .read_data     (work_rd_data[bank]),
      .write_enable  (work_wr_en[bank] | load_work_en[bank]),
      .write_address (work_wr_addr[bank] | load_work_addr[bank]),
      .write_data    (work_wr_data[bank] | load_work_data[bank])
    );
  end

  assign dump_data = work_rd_data;

endmodule
