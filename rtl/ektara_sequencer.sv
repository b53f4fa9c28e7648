// ============================================================================
// ektara_sequencer.sv  line hand-offs from front end to tone pass
// ============================================================================
module ektara_sequencer #(
  // cycles that fft_busy and fft_head_busy stay high after fft_start
  parameter int FFT_CYCLES      = 1130,
  parameter int FFT_HEAD_CYCLES = 496
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       claim_valid,
  input  logic [2:0] claim_line,
  input  logic       line_start,
  input  logic [2:0] line_start_line,
  input  logic [3:0] step_value,
  input  logic [7:0] freeze_value,
  input  logic [2:0] kernel_freeze_value,
  input  logic       load_done,
  input  logic       load_zero,
  input  logic       body_waiting,
  output logic       head_free,
  output logic       work_free,

  output logic       fft_start,
  input  logic       fft_busy,
  input  logic       fft_head_busy,

  output logic       pass_start,
  output logic [2:0] pass_start_line,
  output logic [3:0] pass_start_step,
  output logic       pass_start_freeze,
  output logic [2:0] pass_start_kernel_freeze,
  output logic       pass_start_zero,
  input  logic       pass_active,
  output logic [7:0] lines_waiting,
  output logic       next_line_waiting
);

  typedef enum logic [2:0] {
    MEMORY_IDLE,
    MEMORY_FFT_START,
    MEMORY_FFT,
    MEMORY_PASS_START,
    MEMORY_PASS
  } memory_state_t;

  memory_state_t memory_state;

  logic        older_valid;
  logic [2:0]  older_line;
  logic [3:0]  older_step;
  logic        older_freeze;
  logic [2:0]  older_kernel_freeze;
  logic        newer_valid;
  logic [2:0]  newer_line;
  logic [3:0]  newer_step;
  logic        newer_freeze;
  logic [2:0]  newer_kernel_freeze;
  logic        start_freeze;
  logic        head_unread;
  logic        fft_taken;
  logic        line_zero;
  logic [10:0] fft_count;
  logic        fft_running;
  logic        fft_head_running;

  // working memory owner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_state <= MEMORY_IDLE;
    end else begin
      unique case (memory_state)
        MEMORY_IDLE: begin
          if (load_done) begin
            memory_state <= MEMORY_FFT_START;
          end
        end
        MEMORY_FFT_START: begin
          memory_state <= MEMORY_FFT;
        end
        MEMORY_FFT: begin
          if (!fft_running) begin
            memory_state <= MEMORY_PASS_START;
          end
        end
        MEMORY_PASS_START: begin
          memory_state <= MEMORY_PASS;
        end
        MEMORY_PASS: begin
          if (!pass_active) begin
            memory_state <= MEMORY_IDLE;
          end
        end
        default: begin
          memory_state <= MEMORY_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Zero lines
  // --------------------------------------------------------------------------
  // A line whose samples were all zero gets no fft_start, so the FFT's root
  // gate stays closed. A count on this ungated clock stands in for the FFT's
  // busy and head_busy, so the line's pass starts in the cycle it would have
  // after a full transform. The count runs for every line, and the
  // assertion below holds it to the FFT for the lines that do transform.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_zero <= 1'b0;
    end else if (memory_state == MEMORY_IDLE && load_done) begin
      line_zero <= load_zero;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_count <= 11'd0;
    end else if (memory_state == MEMORY_FFT_START) begin
      fft_count <= 11'd0;
    end else if (memory_state == MEMORY_FFT) begin
      fft_count <= fft_count + 11'd1;
    end
  end

  assign fft_running      = line_zero ? fft_count < 11'(FFT_CYCLES) : fft_busy;
  assign fft_head_running = line_zero ? fft_count < 11'(FFT_HEAD_CYCLES) : fft_head_busy;

  always_ff @(posedge clk) begin
    if (memory_state == MEMORY_FFT && !line_zero) begin
      assert (fft_busy == (fft_count < 11'(FFT_CYCLES)));
      assert (fft_head_busy == (fft_count < 11'(FFT_HEAD_CYCLES)));
    end
  end

  assign fft_start       = (memory_state == MEMORY_FFT_START) && !line_zero;
  assign pass_start_zero = line_zero;

  assign pass_start = (memory_state == MEMORY_PASS_START);
  assign fft_taken  = (memory_state == MEMORY_FFT)
                    | (memory_state == MEMORY_PASS_START)
                    | (memory_state == MEMORY_PASS);

  // The front end of the loading line is the only writer while the state is
  // idle, so work_free stays high through its own body load.
  assign work_free = (memory_state == MEMORY_IDLE);

  // head buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_unread <= 1'b0;
    end else if (load_done) begin
      head_unread <= 1'b1;
    end else if (fft_taken && !fft_head_running) begin
      head_unread <= 1'b0;
    end
  end

  // load_done is taken in directly so that head_free is already low in the
  // cycle a loaded head is handed to the FFT.
  assign head_free = !head_unread && !load_done;

  // line snapshots, oldest first
  assign start_freeze = freeze_value[line_start_line];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_valid <= 1'b0;
      newer_valid <= 1'b0;
    end else if (pass_start) begin
      older_valid <= newer_valid || line_start;
      newer_valid <= newer_valid && line_start;
    end else if (line_start) begin
      older_valid <= 1'b1;
      newer_valid <= older_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_line   <= 3'd0;
      older_step   <= 4'd0;
      older_freeze <= 1'b0;
      older_kernel_freeze <= 3'd0;
      newer_line   <= 3'd0;
      newer_step   <= 4'd0;
      newer_freeze <= 1'b0;
      newer_kernel_freeze <= 3'd0;
    end else if (pass_start) begin
      if (newer_valid) begin
        older_line   <= newer_line;
        older_step   <= newer_step;
        older_freeze <= newer_freeze;
        older_kernel_freeze <= newer_kernel_freeze;
      end else if (line_start) begin
        older_line   <= line_start_line;
        older_step   <= step_value;
        older_freeze <= start_freeze;
        older_kernel_freeze <= kernel_freeze_value;
      end
      if (newer_valid && line_start) begin
        newer_line   <= line_start_line;
        newer_step   <= step_value;
        newer_freeze <= start_freeze;
        newer_kernel_freeze <= kernel_freeze_value;
      end
    end else if (line_start) begin
      if (!older_valid) begin
        older_line   <= line_start_line;
        older_step   <= step_value;
        older_freeze <= start_freeze;
        older_kernel_freeze <= kernel_freeze_value;
      end else begin
        newer_line   <= line_start_line;
        newer_step   <= step_value;
        newer_freeze <= start_freeze;
        newer_kernel_freeze <= kernel_freeze_value;
      end
    end
  end

  assign pass_start_line   = older_line;
  assign pass_start_step   = older_step;
  assign pass_start_freeze = older_freeze;
  assign pass_start_kernel_freeze = older_kernel_freeze;

  // A line is in process from its first beat, which the front end claims
  // before its line_start.
  always_comb begin
    lines_waiting = 8'd0;
    if (claim_valid) begin
      lines_waiting[claim_line] = 1'b1;
    end
    if (older_valid) begin
      lines_waiting[older_line] = 1'b1;
    end
    if (newer_valid) begin
      lines_waiting[newer_line] = 1'b1;
    end
  end

  // body_waiting may lead work_free by a cycle as the body opens
  assign next_line_waiting = body_waiting && !work_free;

endmodule
