// ============================================================================
// ektara_fft.sv  two-pass 1024-point transform over the working memory
// ============================================================================
module ektara_fft (
  input  logic             clk,
  input  logic             rst_n,
  output logic             clock_enable,
  input  logic             start,
  output logic             busy,
  output logic             head_busy,
  output logic             head_rd_en,
  output logic [8:0]       head_rd_addr,
  input  logic [31:0]      head_rd_data,
  output logic [1:0]       work_rd_en,
  output logic [1:0][8:0]  work_rd_addr,
  input  logic [1:0][31:0] work_rd_data,
  output logic [1:0]       work_wr_en,
  output logic [1:0][8:0]  work_wr_addr,
  output logic [1:0][31:0] work_wr_data
);

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------
  // Path A reads slots 0 to 511 of a pass, path B slots 8 to 519. Words meet
  // at the path inputs 10 cycles after path A's read and leave the paths
  // PATH_LATENCY later into the write registers. PATH_LATENCY must equal the
  // sum of the stage and twiddle latencies in ektara_fft_path.
  localparam int TRANSFORM_WORDS = 512;
  localparam int STAGGER         = 8;
  localparam int READ_LATENCY    = 2;
  localparam int PATH_LATENCY    = 42;
  localparam int INPUT_LAG       = READ_LATENCY + STAGGER;
  localparam int OUTPUT_LAG      = INPUT_LAG + PATH_LATENCY;
  localparam int PASS_CYCLES     = OUTPUT_LAG + TRANSFORM_WORDS + 1;
  localparam int LAST_HEAD_READ  = TRANSFORM_WORDS - 32 + STAGGER + 7;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  logic       pass_two;
  logic [9:0] cycle;
  logic       busy_next;
  logic       pass_two_next;
  logic [9:0] cycle_next;

  always_comb begin
    busy_next     = busy;
    pass_two_next = pass_two;
    cycle_next    = cycle;
    if (start) begin
      busy_next     = 1'b1;
      pass_two_next = 1'b0;
      cycle_next    = 10'd0;
    end else if (busy) begin
      cycle_next = cycle + 10'd1;
      if (cycle == 10'(PASS_CYCLES - 1)) begin
        cycle_next    = 10'd0;
        pass_two_next = 1'b1;
        busy_next     = !pass_two;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      pass_two  <= 1'b0;
      cycle     <= 10'd0;
      head_busy <= 1'b0;
    end else begin
      busy     <= busy_next;
      pass_two <= pass_two_next;
      cycle    <= cycle_next;
      if (start) begin
        head_busy <= 1'b1;
      end else if (!pass_two && cycle == 10'(LAST_HEAD_READ)) begin
        head_busy <= 1'b0;
      end
    end
  end

  assign clock_enable = start | busy;

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------
  // Pass 1 reads column n2 at 32 n1 + n2 with n1 < 8 from the head buffer,
  // pass 2 reads row k1 at 32 k1 + n2.
  logic [8:0] slot_b;
  logic       read_a;
  logic       read_b;
  logic [9:0] read_address_a;
  logic [9:0] read_address_b;
  logic       head_a;
  logic       head_b;
  logic       work_a;
  logic       work_b;
  logic       read_bank_a;
  logic       read_bank_b;

  assign slot_b = cycle_next[8:0] - 9'(STAGGER);
  assign read_a = busy_next && cycle_next < 10'(TRANSFORM_WORDS);
  assign read_b = busy_next && cycle_next >= 10'(STAGGER)
                  && cycle_next < 10'(TRANSFORM_WORDS + STAGGER);

  assign read_address_a = pass_two_next ? {cycle_next[8:5], 1'b0, cycle_next[4:0]}
                                        : {cycle_next[4:0], cycle_next[8:5], 1'b0};
  assign read_address_b = pass_two_next ? {slot_b[8:5], 1'b1, slot_b[4:0]}
                                        : {slot_b[4:0], slot_b[8:5], 1'b1};

  assign head_a = read_a && !pass_two_next && read_address_a[9:8] == 2'd0;
  assign head_b = read_b && !pass_two_next && read_address_b[9:8] == 2'd0;
  assign work_a = read_a && !head_a;
  assign work_b = read_b && !head_b;

  assign read_bank_a = read_address_a[0] ^ read_address_a[5];
  assign read_bank_b = read_address_b[0] ^ read_address_b[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_rd_en   <= 1'b0;
      head_rd_addr <= 9'd0;
      work_rd_en   <= 2'd0;
      work_rd_addr <= '0;
    end else begin
      head_rd_en   <= head_a || head_b;
      head_rd_addr <= 9'd0;
      if (head_a) begin
        head_rd_addr <= {1'b1, read_address_a[7:0]};
      end else if (head_b) begin
        head_rd_addr <= {1'b1, read_address_b[7:0]};
      end
      for (int bank = 0; bank < 2; bank++) begin
        work_rd_en[bank]   <= (work_a && read_bank_a == 1'(bank))
                              || (work_b && read_bank_b == 1'(bank));
        work_rd_addr[bank] <= 9'd0;
        if (work_a && read_bank_a == 1'(bank)) begin
          work_rd_addr[bank] <= read_address_a[9:1];
        end else if (work_b && read_bank_b == 1'(bank)) begin
          work_rd_addr[bank] <= read_address_b[9:1];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  localparam int SOURCE_DEPTH = READ_LATENCY + 1;

  logic [1:0]  source_a [SOURCE_DEPTH];
  logic [1:0]  source_b [SOURCE_DEPTH];
  logic [31:0] returned_a;
  logic [31:0] returned_b;
  logic [31:0] aligned_a [STAGGER];

  // {from head buffer, bank}, loaded with the request registers
  always_ff @(posedge clk) begin
    source_a[0] <= {head_a, read_bank_a};
    source_b[0] <= {head_b, read_bank_b};
    for (int step = 1; step < SOURCE_DEPTH; step++) begin
      source_a[step] <= source_a[step-1];
      source_b[step] <= source_b[step-1];
    end
  end

  assign returned_a = source_a[SOURCE_DEPTH-1][1] ? head_rd_data
                                                  : work_rd_data[source_a[SOURCE_DEPTH-1][0]];
  assign returned_b = source_b[SOURCE_DEPTH-1][1] ? head_rd_data
                                                  : work_rd_data[source_b[SOURCE_DEPTH-1][0]];

  // path A runs STAGGER words ahead of path B
  always_ff @(posedge clk) begin
    aligned_a[0] <= returned_a;
    for (int step = 1; step < STAGGER; step++) begin
      aligned_a[step] <= aligned_a[step-1];
    end
  end

  // --------------------------------------------------------------------------
  // Paths
  // --------------------------------------------------------------------------
  logic [8:0]  stream_index;
  logic [31:0] result_a;
  logic [31:0] result_b;

  assign stream_index = cycle[8:0] - 9'(INPUT_LAG);

  ektara_fft_path #(.ODD_COLUMN(1'b0)) u_path_a (
    .clk          (clk),
    .pass_two     (pass_two),
    .stream_index (stream_index),
    .data_in      (aligned_a[STAGGER-1]),
    .data_out     (result_a)
  );

  ektara_fft_path #(.ODD_COLUMN(1'b1)) u_path_b (
    .clk          (clk),
    .pass_two     (pass_two),
    .stream_index (stream_index),
    .data_in      (returned_b),
    .data_out     (result_b)
  );

  // --------------------------------------------------------------------------
  // Write requests
  // --------------------------------------------------------------------------
  // Slot q of a transform holds bin bitrev5(q). Pass 1 writes A[n2][k1] to
  // 32 k1 + n2, pass 2 writes Z[k1 + 32 k2] to 32 k1 + k2.
  logic [8:0] output_index;
  logic [4:0] bin;
  logic       write;
  logic [9:0] write_address_a;
  logic [9:0] write_address_b;
  logic       write_bank_a;
  logic       write_bank_b;

  assign output_index = cycle[8:0] - 9'(OUTPUT_LAG);
  assign bin          = {output_index[0], output_index[1], output_index[2],
                         output_index[3], output_index[4]};
  assign write        = busy && cycle >= 10'(OUTPUT_LAG) && cycle < 10'(PASS_CYCLES - 1);

  assign write_address_a = pass_two ? {output_index[8:5], 1'b0, bin}
                                    : {bin, output_index[8:5], 1'b0};
  assign write_address_b = pass_two ? {output_index[8:5], 1'b1, bin}
                                    : {bin, output_index[8:5], 1'b1};

  assign write_bank_a = write_address_a[0] ^ write_address_a[5];
  assign write_bank_b = write_address_b[0] ^ write_address_b[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_wr_en   <= 2'd0;
      work_wr_addr <= '0;
      work_wr_data <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        work_wr_en[bank]   <= write;
        work_wr_addr[bank] <= 9'd0;
        work_wr_data[bank] <= 32'd0;
        if (write && write_bank_a == 1'(bank)) begin
          work_wr_addr[bank] <= write_address_a[9:1];
          work_wr_data[bank] <= result_a;
        end else if (write) begin
          work_wr_addr[bank] <= write_address_b[9:1];
          work_wr_data[bank] <= result_b;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Pass 2 works in place on the pass-1 results, so its first read must come
  // after the last pass-1 write has landed.
  logic [10:0] pass_one_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_one_written <= 11'd0;
    end else if (start) begin
      pass_one_written <= 11'd0;
    end else if (!pass_two) begin
      pass_one_written <= pass_one_written + 11'(work_wr_en[0]) + 11'(work_wr_en[1]);
    end
  end

  always_ff @(posedge clk) begin
    assert (!(start && busy));
    assert (!(head_a && head_b));
    assert (!(work_a && work_b && read_bank_a == read_bank_b));
    assert (!(write && write_bank_a == write_bank_b));
    assert (!(pass_two && work_rd_en != 2'd0 && pass_one_written != 11'd1024));
  end

endmodule
