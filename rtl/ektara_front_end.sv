// ============================================================================
// ektara_front_end.sv  sample port, line control and decimation lanes
// ============================================================================
module ektara_front_end
  import ektara_fe_coefficients::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic [LANES-1:0]      lane_clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  output logic [LANES-1:0]      lane_clock_enable,
  input  logic                  enable,

  input  logic                  tx_smp_valid,
  output logic                  tx_smp_ready,
  input  logic [63:0]           tx_smp_data,
  input  logic [2:0]            tx_smp_line,
  input  logic                  tx_smp_last,

  input  logic [14:0]           clip_value,
  input  logic                  head_free,
  input  logic                  work_free,
  output logic                  line_start,
  output logic [2:0]            line_start_line,
  output logic                  claim_valid,
  output logic [2:0]            claim_line,
  output logic                  head_done,
  output logic                  body_waiting,
  output logic                  body_active,
  output logic                  load_done,
  output logic                  load_zero,
  output logic                  framing_fault,
  output logic                  sample_dropped,

  output logic                  tail_rd_en,
  output logic [8:0]            tail_rd_addr,
  input  logic [31:0]           tail_rd_data,
  output logic                  tail_wr_en,
  output logic [8:0]            tail_wr_addr,
  output logic [31:0]           tail_wr_data,

  output logic [1:0]            work_wr_en,
  output logic [1:0][8:0]       work_wr_addr,
  output logic [1:0][31:0]      work_wr_data
);

  if (LANES != 4 && LANES != 2) begin : g_lanes_check
    $error("ektara_front_end: LANES must be 4 or 2, the only widths that share four polyphase branches evenly");
  end

  localparam int DEPTH       = 4;
  localparam int WIDTH       = BRANCH_SUM_WIDTH + 2;

  localparam logic [9:0] LAST_BEAT  = 10'd1023;
  localparam logic [9:0] FIRST_SAVE = 10'd1008;

  localparam logic signed [31:0] HALF = 32'sd16384;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        port_valid;
  logic [63:0] port_data;
  logic [2:0]  port_line;
  logic        port_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= tx_smp_valid & tx_smp_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_smp_ready) begin
      port_line <= tx_smp_line;
      port_last <= tx_smp_last;
    end
  end

  // The data register is read only behind port_valid, so it loads only with
  // a beat. An enable that compared the port with the register never opened
  // in a four-state simulation, which starts the register at x.
  logic port_clk;

  ektara_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (tx_smp_valid && tx_smp_ready),
    .test_enable (scan_mode),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= tx_smp_data;
  end

  // ==========================================================================
  // Line framing
  // ==========================================================================

  // index of the next beat, where 0 starts a line
  logic       frame_drop;
  logic [9:0] frame_index;
  logic       frame_token;

  logic       beat_dropped;
  logic       beat_kept;
  logic       beat_full;
  logic       beat_end;
  logic       beat_fault;
  logic       next_drop;
  logic [9:0] next_index;
  logic       next_token;

  always_comb begin
    beat_dropped = port_valid & frame_drop;
    beat_kept    = port_valid & ~frame_drop;
    beat_full    = (frame_index == LAST_BEAT);
    beat_end     = port_last | beat_full;
    beat_fault   = beat_kept & (port_last ^ beat_full);

    next_drop  = frame_drop;
    next_index = frame_index;
    next_token = frame_token;
    if (beat_dropped && port_last) begin
      next_drop = 1'b0;
    end
    if (beat_kept) begin
      next_drop  = beat_full & ~port_last;
      next_index = beat_end ? 10'd0 : frame_index + 10'd1;
      if (frame_index == 10'd0) begin
        next_token = ~frame_token;
      end
    end
  end

  // after reset, beats are dropped up to and including the first last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_dropped <= 1'b0;
      framing_fault  <= 1'b0;
    end else begin
      sample_dropped <= beat_dropped;
      framing_fault  <= beat_fault;
    end
  end

  // The frame state moves only with a beat.
  logic frame_clk;

  ektara_clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_mode),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_drop  <= 1'b1;
      frame_index <= 10'd0;
      frame_token <= 1'b0;
    end else begin
      frame_drop  <= next_drop;
      frame_index <= next_index;
      frame_token <= next_token;
    end
  end

  // ==========================================================================
  // Line claim
  // ==========================================================================

  // A line is in process from its first beat, but line_start follows only
  // once that beat has left the buffer. The claim covers the gap.
  logic       first_kept;
  logic       claim_pending;
  logic [2:0] claim_number;

  assign first_kept = beat_kept & (frame_index == 10'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_pending <= 1'b0;
      claim_number  <= 3'd0;
    end else begin
      if (first_kept) begin
        claim_pending <= 1'b1;
        claim_number  <= port_line;
      end else if (line_start) begin
        claim_pending <= 1'b0;
      end
    end
  end

  assign claim_valid = first_kept | claim_pending;
  assign claim_line  = claim_pending ? claim_number : port_line;

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  logic [63:0]      buffer_data [DEPTH];
  logic [2:0]       buffer_line [DEPTH];
  logic             buffer_end [DEPTH];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       buffer_count;
  logic             pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      buffer_count  <= 3'd0;
    end else begin
      if (beat_kept) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + {2'd0, beat_kept} - {2'd0, pop};
    end
  end

  // Each register bank that holds its value in idle has a clock gate of its
  // own and loads whenever the gate opens. One gate serves each entry.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_data;
    logic [2:0]  entry_line;
    logic        entry_end;

    ektara_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (beat_kept & (write_pointer == 2'(entry))),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= port_data;
      entry_line <= port_line;
      entry_end  <= beat_end;
    end

    assign buffer_data[entry] = entry_data;
    assign buffer_line[entry] = entry_line;
    assign buffer_end[entry]  = entry_end;
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  logic line_token;
  logic head_open;
  logic body_open;
  logic token_equal;
  logic ready_now;
  logic ready_after;
  logic [2:0] occupancy;

  // A beat other than a line's first is taken only while the line control
  // works on the same line and has opened its head or body part.
  function automatic logic beat_allowed(input logic [9:0] index, input logic same_line,
                                        input logic head, input logic body);
    if (index == 10'd0) begin
      return same_line;
    end else if (index[9:8] == 2'd0) begin
      return same_line & head;
    end else begin
      return same_line & body;
    end
  endfunction

  // Ready and the port are both registered, so the beat taken in this cycle is
  // not yet framed when the next cycle's ready is set. Both must be allowed.
  always_comb begin
    token_equal = (next_token == line_token);
    ready_now   = next_drop | beat_allowed(next_index, token_equal, head_open, body_open);
    if (next_drop || next_index == LAST_BEAT) begin
      ready_after = token_equal;
    end else if (next_index == 10'd0) begin
      ready_after = 1'b0;
    end else begin
      ready_after = beat_allowed(next_index + 10'd1, token_equal, head_open, body_open);
    end
    occupancy = buffer_count + {2'd0, beat_kept} + {2'd0, tx_smp_ready} - {2'd0, pop};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_smp_ready <= 1'b0;
    end else begin
      tx_smp_ready <= enable & (occupancy < 3'(DEPTH)) & ready_now & (~tx_smp_ready | ready_after);
    end
  end

  // ==========================================================================
  // Line control
  // ==========================================================================

  typedef enum logic [2:0] {
    LINE_IDLE,
    LINE_PRIME_WAIT,
    LINE_PRIME,
    LINE_HEAD_WAIT,
    LINE_RUN,
    LINE_DRAIN
  } line_state_t;

  line_state_t line_state;

  logic [2:0]  line_number;
  logic [14:0] clip_level;
  logic [15:0] clip_negative;
  logic [9:0]  feed_index;
  logic        padding;
  logic        slot_busy;
  logic [5:0]  read_count;
  logic [4:0]  return_count;
  logic [1:0]  return_pipe;
  logic [31:0] prime_hold;
  logic        write_done;
  logic        save_done;

  logic        need_body;
  logic        beat_waiting;
  logic        prime_issue;
  logic        run_issue;
  logic        issue_valid;
  logic        issue_prime;
  logic        issue_save;
  logic [63:0] issue_data;

  always_comb begin
    need_body    = (feed_index[9:8] != 2'd0);
    beat_waiting = padding | (buffer_count != 3'd0);
    prime_issue  = (line_state == LINE_PRIME) & return_pipe[1] & return_count[0];
    run_issue    = (line_state == LINE_RUN) & ~slot_busy & beat_waiting & (~need_body | body_open);
    pop          = run_issue & ~padding;

    issue_valid = prime_issue | run_issue;
    issue_prime = prime_issue;
    issue_save  = run_issue & (feed_index >= FIRST_SAVE);
    if (prime_issue) begin
      issue_data = {tail_rd_data, prime_hold};
    end else if (padding) begin
      issue_data = 64'd0;
    end else begin
      issue_data = buffer_data[read_pointer];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_state      <= LINE_IDLE;
      line_token      <= 1'b0;
      line_start      <= 1'b0;
      line_start_line <= 3'd0;
      line_number     <= 3'd0;
      head_open       <= 1'b0;
      body_open       <= 1'b0;
      body_active     <= 1'b0;
      feed_index      <= 10'd0;
      padding         <= 1'b0;
      read_count      <= 6'd0;
      return_count    <= 5'd0;
      load_done       <= 1'b0;
    end else begin
      line_start <= 1'b0;
      load_done  <= 1'b0;

      unique case (line_state)
        LINE_IDLE: begin
          if (buffer_count != 3'd0) begin
            line_state      <= LINE_PRIME_WAIT;
            line_token      <= ~line_token;
            line_start      <= 1'b1;
            line_start_line <= buffer_line[read_pointer];
            line_number     <= buffer_line[read_pointer];
            head_open       <= 1'b0;
            body_open       <= 1'b0;
            feed_index      <= 10'd0;
            padding         <= 1'b0;
            read_count      <= 6'd0;
            return_count    <= 5'd0;
          end
        end

        // The tail shares its read port with the FFT's head-buffer reads, so
        // priming waits until the previous line's first pass has read the head.
        LINE_PRIME_WAIT: begin
          if (head_free) begin
            line_state <= LINE_PRIME;
          end
        end

        // 32 tail words make 16 beats of the previous symbol
        LINE_PRIME: begin
          if (!read_count[5]) begin
            read_count <= read_count + 6'd1;
          end
          if (return_pipe[1]) begin
            return_count <= return_count + 5'd1;
            if (return_count == 5'd31) begin
              line_state <= LINE_HEAD_WAIT;
            end
          end
        end

        // head_free is first looked at here, well after the previous load_done
        LINE_HEAD_WAIT: begin
          if (head_free) begin
            head_open  <= 1'b1;
            line_state <= LINE_RUN;
          end
        end

        LINE_RUN: begin
          // the grant holds through this line's own body load
          if (need_body && !body_open && work_free) begin
            body_open   <= 1'b1;
            body_active <= 1'b1;
          end
          if (run_issue) begin
            feed_index <= feed_index + 10'd1;
            if (!padding && buffer_end[read_pointer] && feed_index != LAST_BEAT) begin
              padding <= 1'b1;
            end
            if (feed_index == LAST_BEAT) begin
              line_state <= LINE_DRAIN;
            end
          end
        end

        LINE_DRAIN: begin
          if (write_done && save_done) begin
            load_done  <= 1'b1;
            line_state <= LINE_IDLE;
          end
        end

        default: begin
          line_state <= LINE_IDLE;
        end
      endcase

      if (write_done) begin
        body_active <= 1'b0;
      end
    end
  end

  assign body_waiting = (line_state == LINE_RUN) & need_body & ~body_open;

  // the clip level is sampled with the line's other settings
  logic clip_clk;

  ektara_clock_gate u_gate_clip (
    .clk         (clk),
    .enable      (line_start),
    .test_enable (scan_mode),
    .gated_clk   (clip_clk)
  );

  always_ff @(posedge clip_clk) begin
    clip_level    <= clip_value;
    clip_negative <= 16'd0 - {1'b0, clip_value};
  end

  // ==========================================================================
  // Priming reads
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_rd_en   <= 1'b0;
      tail_rd_addr <= 9'd0;
      return_pipe  <= 2'd0;
    end else begin
      tail_rd_en  <= (line_state == LINE_PRIME) & ~read_count[5];
      return_pipe <= {return_pipe[0], tail_rd_en};
      if (line_state == LINE_PRIME && !read_count[5]) begin
        tail_rd_addr <= {1'b0, line_number, read_count[4:0]};
      end
    end
  end

  logic prime_clk;

  ektara_clock_gate u_gate_prime (
    .clk         (clk),
    .enable      (return_pipe[1] & ~return_count[0]),
    .test_enable (scan_mode),
    .gated_clk   (prime_clk)
  );

  always_ff @(posedge prime_clk) begin
    prime_hold <= tail_rd_data;
  end

  // ==========================================================================
  // Lane feed
  // ==========================================================================

  // A clipped sample is zero when its input is zero or, outside priming, when
  // the clip level is zero.
  logic [3:0] issue_zero;

  always_comb begin
    for (int sample = 0; sample < 4; sample++) begin
      issue_zero[sample] = (issue_data[16*sample +: 16] == 16'd0) | (~issue_prime & (clip_level == 15'd0));
    end
  end

  logic                      feed_valid;
  logic                      feed_prime;
  logic                      feed_phase;
  logic                      feed_save;
  logic signed [15:0]        feed_sample [LANES];
  logic                      next_valid;
  logic [LANES-1:0]          next_zero;

  if (LANES == 4) begin : g_feed_four
    // one beat a cycle, but every other cycle from the first saved beat
    // because the tail port writes one word a cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        feed_valid <= 1'b0;
        slot_busy  <= 1'b0;
      end else begin
        feed_valid <= issue_valid;
        slot_busy  <= issue_save;
      end
    end

    logic feed_clk;

    ektara_clock_gate u_gate_feed (
      .clk         (clk),
      .enable      (issue_valid),
      .test_enable (scan_mode),
      .gated_clk   (feed_clk)
    );

    // The flags are reset, because the pipeline's reset flops load them
    // and would otherwise show an unknown until the first beat.
    always_ff @(posedge feed_clk or negedge rst_n) begin
      if (!rst_n) begin
        feed_prime <= 1'b0;
        feed_save  <= 1'b0;
      end else begin
        feed_prime <= issue_prime;
        feed_save  <= issue_save;
      end
    end

    always_ff @(posedge feed_clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        feed_sample[lane] <= issue_data[16*lane +: 16];
      end
    end

    assign feed_phase = 1'b0;
    assign next_valid = issue_valid;
    assign next_zero  = issue_zero;
  end else begin : g_feed_two
    logic [31:0] upper_half;
    logic [1:0]  upper_zero;

    // Phases 0 and 1 go first, then phases 3 and 2 with the halves swapped,
    // so that lane 0 serves phases 0 and 3 and lane 1 phases 1 and 2.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        feed_valid <= 1'b0;
        feed_phase <= 1'b0;
        slot_busy  <= 1'b0;
      end else begin
        feed_valid <= issue_valid | slot_busy;
        feed_phase <= slot_busy;
        slot_busy  <= issue_valid;
      end
    end

    logic feed_clk;

    ektara_clock_gate u_gate_feed (
      .clk         (clk),
      .enable      (issue_valid | slot_busy),
      .test_enable (scan_mode),
      .gated_clk   (feed_clk)
    );

    // The flags are reset, because the pipeline's reset flops load them
    // and would otherwise show an unknown until the first beat.
    always_ff @(posedge feed_clk or negedge rst_n) begin
      if (!rst_n) begin
        feed_prime <= 1'b0;
        feed_save  <= 1'b0;
      end else if (issue_valid) begin
        feed_prime <= issue_prime;
        feed_save  <= issue_save;
      end
    end

    always_ff @(posedge feed_clk) begin
      if (issue_valid) begin
        upper_half <= issue_data[63:32];
        upper_zero <= issue_zero[3:2];
        for (int lane = 0; lane < LANES; lane++) begin
          feed_sample[lane] <= issue_data[16*lane +: 16];
        end
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          feed_sample[lane] <= upper_half[16*(LANES-1-lane) +: 16];
        end
      end
    end

    assign next_valid = issue_valid | slot_busy;
    assign next_zero  = issue_valid ? issue_zero[1:0] : {upper_zero[0], upper_zero[1]};
  end

  // ==========================================================================
  // Lane activity
  // ==========================================================================

  // A lane's history is zero once it has taken QUIET zero samples in a row,
  // 16 for each bank. From then on a zero sample is not clocked through the
  // lane, its tag marks it idle and its branch sums and clipped value are
  // taken as zero. The count starts at zero after reset, since the history
  // flops have no reset, and priming samples count like any other.
  localparam int QUIET = (LANES == 2) ? 32 : 16;

  logic [LANES-1:0] next_active;
  logic [LANES-1:0] feed_active;
  logic [5:0]       quiet_count [LANES];
  logic             line_zero;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      next_active[lane] = next_valid & ~(next_zero[lane] & (quiet_count[lane] == 6'(QUIET)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_active <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        quiet_count[lane] <= 6'd0;
      end
    end else begin
      feed_active <= next_active;
      for (int lane = 0; lane < LANES; lane++) begin
        if (next_valid && !next_zero[lane]) begin
          quiet_count[lane] <= 6'd0;
        end else if (next_valid && quiet_count[lane] != 6'(QUIET)) begin
          quiet_count[lane] <= quiet_count[lane] + 6'd1;
        end
      end
    end
  end

  // load_zero: every primed and clipped sample of the line was zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_zero <= 1'b0;
    end else if (line_state == LINE_IDLE && buffer_count != 3'd0) begin
      line_zero <= 1'b1;
    end else if (next_valid && next_zero != '1) begin
      line_zero <= 1'b0;
    end
  end

  assign load_zero = line_zero;

  // ==========================================================================
  // Tags
  // ==========================================================================

  // stage s holds the tags of the samples in stage s of the lanes
  localparam int STAGES = 6;

  logic [STAGES:1]  stage_valid;
  logic [STAGES:1]  stage_prime;
  logic [STAGES:1]  stage_phase;
  logic [LANES-1:0] stage_active [1:STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_prime <= '0;
      stage_phase <= '0;
      for (int stage = 1; stage <= STAGES; stage++) begin
        stage_active[stage] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], feed_valid};
      stage_prime <= {stage_prime[STAGES-1:1], feed_prime};
      stage_phase <= {stage_phase[STAGES-1:1], feed_phase};
      stage_active[1] <= feed_active;
      for (int stage = 2; stage <= STAGES; stage++) begin
        stage_active[stage] <= stage_active[stage-1];
      end
    end
  end

  // A lane's clock runs from the cycle its sample is fed until the sample's
  // branch sums are registered, 6 cycles. The enable is a register, so the
  // root gate at the die centre sees no logic after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_clock_enable <= '0;
    end else begin
      lane_clock_enable <= next_active | feed_active | stage_active[1] | stage_active[2] | stage_active[3]
                           | stage_active[4];
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic signed [15:0]             lane_clipped [LANES];
  logic [1:0][WIDTH-1:0]          lane_third [LANES];
  logic [1:0][WIDTH-1:0]          lane_fifth [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0] shift;

    assign shift[0] = stage_active[4][lane] & ~stage_phase[4];
    assign shift[1] = stage_active[4][lane] & stage_phase[4];

    ektara_fe_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk           (lane_clk[lane]),
      .scan_mode     (scan_mode),
      .in_prime      (feed_prime),
      .in_sample     (feed_sample[lane]),
      .clip_value    (clip_level),
      .clip_negative (clip_negative),
      .shift         (shift),
      .select        (stage_phase[5]),
      .clipped       (lane_clipped[lane]),
      .out_third     (lane_third[lane]),
      .out_fifth     (lane_fifth[lane])
    );
  end

  // ==========================================================================
  // Branch sums
  // ==========================================================================

  // Each lane hands over its branch sums as two carry-save rows, which are
  // added modulo 2^WIDTH with the rounding half, so the write path needs no
  // adder of its own. An idle lane adds zero.
  logic                    total_valid;
  logic signed [WIDTH-1:0] total_third;
  logic signed [WIDTH-1:0] total_fifth;
  logic [WIDTH-1:0]        rows_third;
  logic [WIDTH-1:0]        rows_fifth;
  logic                    total_clk;

  ektara_clock_gate u_gate_total (
    .clk         (clk),
    .enable      (stage_valid[STAGES] & ~stage_prime[STAGES]),
    .test_enable (scan_mode),
    .gated_clk   (total_clk)
  );

  always_comb begin
    rows_third = '0;
    rows_fifth = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (stage_active[STAGES][lane]) begin
        rows_third = rows_third + lane_third[lane][0] + lane_third[lane][1];
        rows_fifth = rows_fifth + lane_fifth[lane][0] + lane_fifth[lane][1];
      end
    end
  end

  if (LANES == 4) begin : g_sum_four
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        total_valid <= 1'b0;
      end else begin
        total_valid <= stage_valid[STAGES] & ~stage_prime[STAGES];
      end
    end

    always_ff @(posedge total_clk) begin
      total_third <= WIDTH'(HALF) + signed'(rows_third);
      total_fifth <= WIDTH'(HALF) + signed'(rows_fifth);
    end

    logic unused_phase;

    assign unused_phase = stage_phase[STAGES];
  end else begin : g_sum_two
    logic signed [WIDTH-1:0] carried_third;
    logic signed [WIDTH-1:0] carried_fifth;

    // the second cycle of a beat always follows the first, so its branches
    // are added to the sum of the first cycle
    assign carried_third = stage_phase[STAGES] ? total_third : WIDTH'(HALF);
    assign carried_fifth = stage_phase[STAGES] ? total_fifth : WIDTH'(HALF);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        total_valid <= 1'b0;
      end else begin
        total_valid <= stage_valid[STAGES] & ~stage_prime[STAGES] & stage_phase[STAGES];
      end
    end

    always_ff @(posedge total_clk) begin
      total_third <= carried_third + signed'(rows_third);
      total_fifth <= carried_fifth + signed'(rows_fifth);
    end
  end

  logic unused_total_bits;

  assign unused_total_bits = ^{total_third[14:0], total_fifth[14:0]};

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7FFF;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // ==========================================================================
  // Tail save
  // ==========================================================================

  logic        save_capture;
  logic        save_write;
  logic [31:0] save_word;
  logic [5:0]  save_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_capture <= 1'b0;
    end else begin
      save_capture <= feed_valid & feed_save;
    end
  end

  // an idle lane did not clock its clipped sample, which is zero
  logic signed [15:0] saved_sample [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      saved_sample[lane] = stage_active[1][lane] ? lane_clipped[lane] : 16'sd0;
    end
  end

  if (LANES == 4) begin : g_save_four
    logic        second_pending;
    logic [31:0] second_word;

    // the lanes hold a saved beat's clipped samples for one cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_pending <= 1'b0;
      end else begin
        second_pending <= save_capture;
      end
    end

    always_ff @(posedge clk) begin
      if (save_capture) begin
        second_word <= {saved_sample[3], saved_sample[2]};
      end
    end

    assign save_write = save_capture | second_pending;
    assign save_word  = second_pending ? second_word : {saved_sample[1], saved_sample[0]};
  end else begin : g_save_two
    // the second word of a beat comes from swapped lanes
    assign save_write = save_capture;
    assign save_word  = stage_phase[1] ? {saved_sample[0], saved_sample[1]} : {saved_sample[1], saved_sample[0]};
  end

  // ==========================================================================
  // Writes
  // ==========================================================================

  logic [10:0] write_count;
  logic        head_last;
  logic        head_write;
  logic        body_write;
  logic        body_bank;
  logic [31:0] sample_word;

  always_comb begin
    head_write  = total_valid & (write_count[9:8] == 2'd0);
    body_write  = total_valid & (write_count[9:8] != 2'd0);
    body_bank   = write_count[0] ^ write_count[5];
    sample_word = {saturate(total_third[WIDTH-1:15]), saturate(total_fifth[WIDTH-1:15])};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_wr_en  <= 1'b0;
      work_wr_en  <= 2'b00;
      write_count <= 11'd0;
      save_count  <= 6'd0;
      write_done  <= 1'b0;
      save_done   <= 1'b0;
      head_last   <= 1'b0;
      head_done   <= 1'b0;
    end else begin
      tail_wr_en    <= head_write | save_write;
      work_wr_en[0] <= body_write & ~body_bank;
      work_wr_en[1] <= body_write & body_bank;
      head_last     <= head_write & (write_count[7:0] == 8'd255);
      head_done     <= head_last;

      if (line_start) begin
        write_count <= 11'd0;
        save_count  <= 6'd0;
        write_done  <= 1'b0;
        save_done   <= 1'b0;
      end else begin
        if (total_valid) begin
          write_count <= write_count + 11'd1;
          if (write_count == 11'd1023) begin
            write_done <= 1'b1;
          end
        end
        if (save_write) begin
          save_count <= save_count + 6'd1;
          if (save_count == 6'd31) begin
            save_done <= 1'b1;
          end
        end
      end
    end
  end

  // head writes and tail saves are a line apart, so they never meet
  logic tail_clk;

  ektara_clock_gate u_gate_tail (
    .clk         (clk),
    .enable      (save_write | head_write),
    .test_enable (scan_mode),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (save_write) begin
      tail_wr_addr <= {1'b0, line_number, save_count[4:0]};
      tail_wr_data <= save_word;
    end else begin
      tail_wr_addr <= {1'b1, write_count[7:0]};
      tail_wr_data <= sample_word;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_work
    logic        work_clk;
    logic [8:0]  work_addr;
    logic [31:0] work_data;

    ektara_clock_gate u_gate_work (
      .clk         (clk),
      .enable      (body_write & (body_bank == bank[0])),
      .test_enable (scan_mode),
      .gated_clk   (work_clk)
    );

    always_ff @(posedge work_clk) begin
      work_addr <= write_count[9:1];
      work_data <= sample_word;
    end

    assign work_wr_addr[bank] = work_addr;
    assign work_wr_data[bank] = work_data;
  end

endmodule
