// ============================================================================
// ektara_kernel_slice.sv  one kernel's coefficients, multiplier and update
// ============================================================================
module ektara_kernel_slice #(
  // 1: the fetch takes its basis from the store, written at basis_load
  parameter bit STORED_BASIS = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        sweep_active,
  input  logic [8:0]  sweep_address,

  // macro reads (phase A)
  input  logic        read_request,
  input  logic [1:0]  read_pair,
  input  logic        read_half,
  input  logic [8:0]  read_address,
  input  logic [1:0]  select_pair,
  input  logic        readback_load,
  output logic [31:0] readback_value,

  // basis store
  input  logic        basis_load,
  input  logic [3:0]  basis_tag,
  input  logic [31:0] basis_value,

  // cancellation operands (F+3)
  input  logic        fetch_load,
  input  logic [3:0]  fetch_tag,
  // not read by a slice that stores its basis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] fetch_basis,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [32:0] cancel_real,
  output logic [32:0] cancel_imag,
  output logic        basis_zero,

  // updates
  input  logic        update_issue,
  input  logic [3:0]  update_tag,
  input  logic [31:0] update_error,
  input  logic [3:0]  update_step,
  input  logic        update_write,
  input  logic [1:0]  update_pair,
  input  logic        update_half,
  input  logic [8:0]  update_address
);

  localparam int ENTRIES = 16;

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7FFF;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // ==========================================================================
  // Macro inputs
  // ==========================================================================
  logic [3:0]       macro_enable;
  logic             macro_write;
  logic [8:0]       macro_address;
  logic [31:0]      macro_data;
  logic             mask_low;
  logic             mask_high;
  logic [3:0]       macro_half;
  logic [3:0][31:0] captured;
  logic [31:0]      updated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= '0;
      macro_write  <= 1'b0;
      mask_low     <= 1'b0;
      mask_high    <= 1'b0;
    end else if (sweep_active) begin
      macro_enable <= 4'b1111;
      macro_write  <= 1'b1;
      mask_low     <= 1'b1;
      mask_high    <= 1'b1;
    end else if (read_request) begin
      macro_enable <= 4'(1) << read_pair;
      macro_write  <= 1'b0;
      mask_low     <= 1'b0;
      mask_high    <= 1'b0;
    end else if (update_write) begin
      macro_enable <= 4'(1) << update_pair;
      macro_write  <= 1'b1;
      mask_low     <= !update_half;
      mask_high    <= update_half;
    end else begin
      macro_enable <= '0;
      macro_write  <= 1'b0;
      mask_low     <= 1'b0;
      mask_high    <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      macro_address <= sweep_address;
      macro_data    <= '0;
    end else if (read_request) begin
      macro_address <= read_address;
    end else if (update_write) begin
      macro_address <= update_address;
      macro_data    <= updated;
    end
  end

  // half select per macro, loaded with the read
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (read_request && read_pair == 2'(pair)) begin
        macro_half[pair] <= read_half;
      end
    end
  end

  // ==========================================================================
  // Coefficient macros, one per line pair
  // ==========================================================================
  ektara_sram_coef u_coef_0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (macro_enable[0]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data ({macro_data, macro_data}),
    .write_mask ({{32{mask_high}}, {32{mask_low}}}),
    .read_half  (macro_half[0]),
    .read_data  (captured[0])
  );

  ektara_sram_coef u_coef_1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (macro_enable[1]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data ({macro_data, macro_data}),
    .write_mask ({{32{mask_high}}, {32{mask_low}}}),
    .read_half  (macro_half[1]),
    .read_data  (captured[1])
  );

  ektara_sram_coef u_coef_2 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (macro_enable[2]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data ({macro_data, macro_data}),
    .write_mask ({{32{mask_high}}, {32{mask_low}}}),
    .read_half  (macro_half[2]),
    .read_data  (captured[2])
  );

  ektara_sram_coef u_coef_3 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (macro_enable[3]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data ({macro_data, macro_data}),
    .write_mask ({{32{mask_high}}, {32{mask_low}}}),
    .read_half  (macro_half[3]),
    .read_data  (captured[3])
  );

  logic [31:0] read_value;

  assign read_value = captured[select_pair];

  // A read-back value is held here for a cycle, so that the select from the
  // spine and the value's way to the output buffer each take a cycle of
  // their own (the single-cycle round trip missed setup after routing).
  always_ff @(posedge clk) begin
    if (readback_load) begin
      readback_value <= read_value;
    end
  end

  // ==========================================================================
  // Tones in flight
  // ==========================================================================
  logic [ENTRIES-1:0][31:0] entry_coefficient;
  logic [ENTRIES-1:0][31:0] entry_basis;

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      entry_coefficient[fetch_tag] <= read_value;
    end
    if (basis_load) begin
      entry_basis[basis_tag] <= basis_value;
    end
  end

  // ==========================================================================
  // Complex multiplier
  // ==========================================================================
  // cm(H, B) for a fetch and cm(e, conj(B)) for an update share the four
  // products and differ only in the signs of the combining sums.
  logic [31:0]        fetch_y;
  logic [31:0]        operand_x;
  logic [31:0]        operand_y;
  logic               operand_update;
  logic signed [15:0] x_real;
  logic signed [15:0] x_imag;
  logic signed [15:0] y_real;
  logic signed [15:0] y_imag;
  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_ri;
  logic signed [31:0] product_ir;
  logic               product_update;
  logic               operand_live;
  logic               product_live;
  logic signed [32:0] combined_real;
  logic signed [32:0] combined_imag;

  if (STORED_BASIS) begin : g_stored_basis
    assign fetch_y = entry_basis[fetch_tag];
  end else begin : g_direct_basis
    assign fetch_y = fetch_basis;
  end

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      operand_x      <= read_value;
      operand_y      <= fetch_y;
      operand_update <= 1'b0;
    end else if (update_issue) begin
      operand_x      <= update_error;
      operand_y      <= entry_basis[update_tag];
      operand_update <= 1'b1;
    end
  end

  // for the zero bit of the fetched basis, read in F+4
  assign basis_zero = operand_y == '0;

  assign x_real = operand_x[31:16];
  assign x_imag = operand_x[15:0];
  assign y_real = operand_y[31:16];
  assign y_imag = operand_y[15:0];

  always_ff @(posedge clk) begin
    product_rr     <= x_real * y_real;
    product_ii     <= x_imag * y_imag;
    product_ri     <= x_real * y_imag;
    product_ir     <= x_imag * y_real;
    product_update <= operand_update;
  end

  // The clock runs one cycle past every product, which clears it, so a
  // slice that was closed for a fetch holds zero here and adds nothing to C.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_live <= 1'b0;
      product_live <= 1'b0;
    end else begin
      operand_live <= fetch_load || update_issue;
      product_live <= operand_live;
    end
  end

  always_ff @(posedge clk) begin
    if (!product_live) begin
      combined_real <= '0;
      combined_imag <= '0;
    end else if (product_update) begin
      combined_real <= 33'(product_rr) + 33'(product_ii);
      combined_imag <= 33'(product_ir) - 33'(product_ri);
    end else begin
      combined_real <= 33'(product_rr) - 33'(product_ii);
      combined_imag <= 33'(product_ri) + 33'(product_ir);
    end
  end

  assign cancel_real = combined_real;
  assign cancel_imag = combined_imag;

  // ==========================================================================
  // Update arithmetic
  // ==========================================================================
  // rnd(D, 15 + step) is formed in the shift stage as ((D >>> (14 + step)) + 1) >>> 1
  // and added to the fetched coefficient in the next. The coefficient is read
  // from the store in U+2; its entry is not taken again before U+4.
  logic [2:0]         issue_delay;
  logic [3:0]         issue_tag;
  logic [3:0]         held_tag;
  logic [31:0]        held;
  logic [4:0]         shift;
  // |D| <= 2^31, so after a shift of at least 14 the value fits 19 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] shifted_real;
  logic signed [32:0] shifted_imag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [18:0] scaled_real;
  logic signed [18:0] scaled_imag;
  logic signed [18:0] rounded_real;
  logic signed [18:0] rounded_imag;
  logic signed [15:0] held_real;
  logic signed [15:0] held_imag;
  logic signed [19:0] sum_real;
  logic signed [19:0] sum_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_delay <= '0;
    end else begin
      issue_delay <= {issue_delay[1:0], update_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (update_issue) begin
      issue_tag <= update_tag;
    end
    if (issue_delay[1]) begin
      held_tag <= issue_tag;
    end
    if (issue_delay[2]) begin
      held <= entry_coefficient[held_tag];
    end
  end

  assign shift        = 5'd14 + {1'b0, update_step};
  assign shifted_real = combined_real >>> shift;
  assign shifted_imag = combined_imag >>> shift;
  assign scaled_real  = shifted_real[18:0];
  assign scaled_imag  = shifted_imag[18:0];

  always_ff @(posedge clk) begin
    rounded_real <= (scaled_real + 19'sd1) >>> 1;
    rounded_imag <= (scaled_imag + 19'sd1) >>> 1;
  end

  assign held_real = held[31:16];
  assign held_imag = held[15:0];
  assign sum_real  = 20'(held_real) + 20'(rounded_real);
  assign sum_imag  = 20'(held_imag) + 20'(rounded_imag);
  assign updated   = {saturate(sum_real), saturate(sum_imag)};

  // ==========================================================================
  // Checks
  // ==========================================================================
  logic checks_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed <= 1'b0;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  one_macro_access : assert property (@(posedge clk) disable iff (!checks_armed)
    32'(sweep_active) + 32'(read_request) + 32'(update_write) <= 1);
  // a macro's half select is held from its read to the capture
  reads_two_apart : assert property (@(posedge clk) disable iff (!checks_armed)
    read_request |=> !read_request);
  one_operand_load : assert property (@(posedge clk) disable iff (!checks_armed)
    !(fetch_load && update_issue));

endmodule
