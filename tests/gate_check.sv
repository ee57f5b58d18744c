module tile_gate_check
  import capella_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    in_bx_valid,
  input  logic [SLICE_BITS-1:0]   in_bx_slice,
  input  logic                    in_bx_row_first,
  input  logic                    in_bx_group_first,
  input  logic                    in_cl_valid,
  input  logic [CL_PART_BITS-1:0] in_cl_part,
  input  logic                    in_cv_start,
  input  logic                    in_dr_read
);

  localparam int ERRORS_SHOWN = 20;
  localparam logic [SLICE_BITS-1:0] LAST_SLICE = slot_slice(SLICES - 1);

  // GATE NUMBERS
  localparam int COLUMN = 0;
  localparam int PART = COLUMN + 1;
  localparam int SCALE = PART + CL_PARTS;
  localparam int PART_EXP = SCALE + 1;
  localparam int ACTIVE = PART_EXP + 1;
  localparam int SELECT = ACTIVE + 1;
  localparam int PRODUCT = SELECT + LANES;
  localparam int ALIGN = PRODUCT + LANES;
  localparam int SUM = ALIGN + LANES;
  localparam int SCORE_ABS = SUM + 1;
  localparam int SCORE_NORMAL = SCORE_ABS + 1;
  localparam int SCORE = SCORE_NORMAL + 1;
  localparam int BOUND = SCORE + 1;
  localparam int ACC_COLUMN = BOUND + 1;
  localparam int ACC_SLICE = ACC_COLUMN + 1;
  localparam int TERM_PRODUCT = ACC_SLICE + SLICES;
  localparam int TERM_ALIGN = TERM_PRODUCT + LANES;
  localparam int EXPONENT = TERM_ALIGN + LANES;
  localparam int ROUND_ABS = EXPONENT + 1;
  localparam int ROUND_NORMAL = ROUND_ABS + LANES;
  localparam int BUFFER = ROUND_NORMAL + LANES;
  localparam int DRAIN = BUFFER + SLICES;
  localparam int GATES = DRAIN + 1;

  function automatic string gate_name(int g);
    if (g == COLUMN) return "u_control.u_column_gate";
    if (g < SCALE) return $sformatf("u_c_row.g_shadow[%0d].u_part_gate", g - PART);
    if (g == SCALE) return "u_c_row.u_scale_gate";
    if (g == PART_EXP) return "u_c_row.u_exp_gate";
    if (g == ACTIVE) return "u_c_row.u_active_gate";
    if (g < PRODUCT) return $sformatf("g_score_lane[%0d].u_lane.u_select_gate", g - SELECT);
    if (g < ALIGN) return $sformatf("g_score_lane[%0d].u_lane.u_product_gate", g - PRODUCT);
    if (g < SUM) return $sformatf("g_score_lane[%0d].u_lane.u_align_gate", g - ALIGN);
    if (g == SUM) return "u_score_reduce.u_sum_gate";
    if (g == SCORE_ABS) return "u_score_reduce.u_round.u_abs_gate";
    if (g == SCORE_NORMAL) return "u_score_reduce.u_round.u_normal_gate";
    if (g == SCORE) return "u_score_reduce.u_score_gate";
    if (g == BOUND) return "u_row_accum.u_bound_gate";
    if (g == ACC_COLUMN) return "u_row_accum.u_column_gate";
    if (g < TERM_PRODUCT) return $sformatf("u_row_accum.g_slice[%0d].u_slice_gate", g - ACC_SLICE);
    if (g < TERM_ALIGN) return $sformatf("g_out_lane[%0d].u_lane.u_product_gate", g - TERM_PRODUCT);
    if (g < EXPONENT) return $sformatf("g_out_lane[%0d].u_lane.u_align_gate", g - TERM_ALIGN);
    if (g == EXPONENT) return "u_row_output.u_exponent_gate";
    if (g < ROUND_NORMAL) return $sformatf("u_row_output.g_lane[%0d].u_round.u_abs_gate", g - ROUND_ABS);
    if (g < BUFFER) return $sformatf("u_row_output.g_lane[%0d].u_round.u_normal_gate", g - ROUND_NORMAL);
    if (g < DRAIN) return $sformatf("u_row_output.g_buffer[%0d].u_buffer_gate", g - BUFFER);
    return "u_row_output.u_drain_gate";
  endfunction

  // GATED CLOCKS
  logic [GATES-1:0] gated;

  assign gated[COLUMN] = u_control.u_column_gate.gated_clk;
  assign gated[SCALE] = u_c_row.u_scale_gate.gated_clk;
  assign gated[PART_EXP] = u_c_row.u_exp_gate.gated_clk;
  assign gated[ACTIVE] = u_c_row.u_active_gate.gated_clk;
  assign gated[SUM] = u_score_reduce.u_sum_gate.gated_clk;
  assign gated[SCORE_ABS] = u_score_reduce.u_round.u_abs_gate.gated_clk;
  assign gated[SCORE_NORMAL] = u_score_reduce.u_round.u_normal_gate.gated_clk;
  assign gated[SCORE] = u_score_reduce.u_score_gate.gated_clk;
  assign gated[BOUND] = u_row_accum.u_bound_gate.gated_clk;
  assign gated[ACC_COLUMN] = u_row_accum.u_column_gate.gated_clk;
  assign gated[EXPONENT] = u_row_output.u_exponent_gate.gated_clk;
  assign gated[DRAIN] = u_row_output.u_drain_gate.gated_clk;

  for (genvar part = 0; part < CL_PARTS; part++) begin : g_part
    assign gated[PART + part] = u_c_row.g_shadow[part].u_part_gate.gated_clk;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign gated[SELECT + lane] = g_score_lane[lane].u_lane.u_select_gate.gated_clk;
    assign gated[PRODUCT + lane] = g_score_lane[lane].u_lane.u_product_gate.gated_clk;
    assign gated[ALIGN + lane] = g_score_lane[lane].u_lane.u_align_gate.gated_clk;
    assign gated[TERM_PRODUCT + lane] = g_out_lane[lane].u_lane.u_product_gate.gated_clk;
    assign gated[TERM_ALIGN + lane] = g_out_lane[lane].u_lane.u_align_gate.gated_clk;
    assign gated[ROUND_ABS + lane] = u_row_output.g_lane[lane].u_round.u_abs_gate.gated_clk;
    assign gated[ROUND_NORMAL + lane] = u_row_output.g_lane[lane].u_round.u_normal_gate.gated_clk;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    assign gated[ACC_SLICE + s] = u_row_accum.g_slice[s].u_slice_gate.gated_clk;
    assign gated[BUFFER + s] = u_row_output.g_buffer[s].u_buffer_gate.gated_clk;
  end

  // Each gate flips its own bit on every pulse, so a flip seen between two
  // falling edges of clk is one opening.
  logic [GATES-1:0] toggled;

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    logic toggle = 1'b0;

    always @(posedge gated[g]) begin
      toggle <= ~toggle;
    end

    assign toggled[g] = toggle;
  end

  // SCHEDULE
  // The stages of the tile, rebuilt from its input registers with the fixed
  // delays of the pipeline. A column's last B slot is the start of its score,
  // its bound, its X slots and its accumulator writes.
  logic        b_slot_last;
  logic [3:1]  valid_delayed;
  logic [17:1] last_delayed;
  logic [10:1] convert_delayed;
  logic        load_delayed;

  assign b_slot_last = in_bx_valid && in_bx_slice == LAST_SLICE;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_delayed <= '0;
      last_delayed <= '0;
      convert_delayed <= '0;
      load_delayed <= 1'b0;
    end else begin
      valid_delayed <= {valid_delayed[2:1], in_bx_valid};
      last_delayed <= {last_delayed[16:1], b_slot_last};
      convert_delayed <= {convert_delayed[9:1], in_cv_start};
      load_delayed <= in_cl_valid;
    end
  end

  logic             x_input;
  logic [GATES-1:0] work;
  logic [GATES-1:0] exact;

  assign x_input = |last_delayed[8 +: SLICES];

  always_comb begin
    work = '0;
    exact = '1;
    work[COLUMN] = b_slot_last;
    for (int part = 0; part < CL_PARTS; part++)
      work[PART + part] = in_cl_valid && in_cl_part == CL_PART_BITS'(part);
    work[SCALE] = in_cl_valid;
    work[PART_EXP] = load_delayed;
    work[ACTIVE] = in_bx_valid && in_bx_row_first && in_bx_group_first;
    for (int lane = 0; lane < LANES; lane++) begin
      work[SELECT + lane] = in_bx_valid;
      work[PRODUCT + lane] = valid_delayed[1];
      work[ALIGN + lane] = valid_delayed[2];
      work[TERM_PRODUCT + lane] = x_input;
      work[TERM_ALIGN + lane] = |last_delayed[9 +: SLICES];
      work[ROUND_ABS + lane] = |convert_delayed[2 +: SLICES];
      work[ROUND_NORMAL + lane] = |convert_delayed[3 +: SLICES];
    end
    work[SUM] = valid_delayed[3];
    work[SCORE_ABS] = last_delayed[4];
    work[SCORE_NORMAL] = last_delayed[5];
    work[SCORE] = last_delayed[6];
    work[BOUND] = last_delayed[7];
    work[ACC_COLUMN] = x_input;

    // A slice is written in its X slot only when the column changes the row
    // or starts the group, which the schedule alone does not tell. Its gate
    // is only held closed outside that slot.
    for (int slot = 0; slot < SLICES; slot++)
      work[ACC_SLICE + int'(slot_slice(slot))] = last_delayed[10 + slot];
    for (int s = 0; s < SLICES; s++)
      exact[ACC_SLICE + s] = 1'b0;

    work[EXPONENT] = in_cv_start;
    for (int s = 0; s < SLICES; s++)
      work[BUFFER + s] = convert_delayed[4 + s];
    work[DRAIN] = in_dr_read;
  end

  // CHECK
  // What the latch of a gate holds at the rising edge is decided in the low
  // phase before it, so the expectation is taken on each falling edge and
  // compared with the openings seen by the next one. Every gate must be open
  // while the tile is in reset.
  logic [GATES-1:0] toggled_seen = '0;
  logic [GATES-1:0] due;
  logic             due_in_reset;
  bit               armed = 1'b0;
  longint           cycles = 0;
  int               errors = 0;

  always @(negedge clk) begin
    logic [GATES-1:0] opened;
    opened = toggled ^ toggled_seen;
    toggled_seen = toggled;

    if (armed) begin
      cycles++;
      for (int g = 0; g < GATES; g++) begin
        if (opened[g] && !due[g]) begin
          errors++;
          if (errors <= ERRORS_SHOWN)
            $error("%m: %s opened with nothing to do", gate_name(g));
        end else if (!opened[g] && due[g] && (exact[g] || due_in_reset)) begin
          errors++;
          if (errors <= ERRORS_SHOWN)
            $error("%m: %s stayed closed %s", gate_name(g), due_in_reset ? "in reset" : "with work to do");
        end
      end
    end

    due_in_reset = reset_n !== 1'b1;
    due = due_in_reset ? '1 : work;
    if (reset_n === 1'b0)
      armed = 1'b1;
  end

  final begin
    $display("tile gate check %m: %0d gates, %0d cycles, %0d errors", GATES, cycles, errors);
  end

endmodule

bind ssd_tile tile_gate_check u_gate_check (
  .clk               (clk),
  .reset_n           (reset_n),
  .in_bx_valid       (in_bx_valid),
  .in_bx_slice       (in_bx_slice),
  .in_bx_row_first   (in_bx_row_first),
  .in_bx_group_first (in_bx_group_first),
  .in_cl_valid       (in_cl_valid),
  .in_cl_part        (in_cl_part),
  .in_cv_start       (in_cv_start),
  .in_dr_read        (in_dr_read)
);

package gate_check_pkg;
  localparam int ERRORS_SHOWN = 20;
  int gates = 0;
  longint cycles = 0;
  int errors = 0;
endpackage

// Every clock gate of the design passes the clock exactly in the cycles
// whose enable or test enable its wrapper holds high at the rising edge.
module clock_gate_check
  import gate_check_pkg::*;
(
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  int  index;
  bit  toggle = 1'b0;
  bit  toggle_seen = 1'b0;
  bit  due = 1'b0;
  bit  known = 1'b0;

  initial begin
    index = gates;
    gates++;
  end

  always @(posedge gated_clk) begin
    toggle <= ~toggle;
  end

  // The enable is taken on each falling edge, while the gate's latch is
  // open, and compared with the pulse seen by the next one. A cycle whose
  // enable is unknown is not judged.
  always @(negedge clk) begin
    if (known) begin
      cycles++;
      if ((toggle != toggle_seen) != due) begin
        errors++;
        if (errors <= ERRORS_SHOWN)
          $error("%m: gated clock %s", due ? "stayed low while enabled" : "pulsed while not enabled");
      end
    end
    toggle_seen = toggle;
    known = !$isunknown({enable, test_enable});
    due = enable | test_enable;
  end

  final begin
    if (index == 0)
      $display("clock gate check: %0d gates, %0d gate cycles, %0d errors", gates, cycles, errors);
  end

endmodule

bind clock_gate clock_gate_check u_gate_check (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
