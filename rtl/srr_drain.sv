// Second drain stage: steps drain_sel through the taps and registers the selected group's word.
module srr_drain
  import srr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_en,
  input  logic                           sb_done,
  input  logic [GROUPS*2*ACC_BITS-1:0]   group_data,
  input  logic [GROUPS-1:0]              group_clip,
  output logic [TAP_BITS-1:0]            drain_sel,
  output logic [2*ACC_BITS-1:0]          word,        // {Q, I} of the tap drained two cycles earlier
  output logic                           word_clip    // its lane clipped in this sub-burst
);

  // TAP SEQUENCE
  // drain_sel rests at 0, so tap 0 is already presented in the sb_done cycle.
  logic                active;
  logic                second_cycle;     // second cycle of the current tap
  logic [TAP_BITS-3:0] group_sel;        // drain_sel[4:2] one cycle later
  logic                sequence_clk;

  srr_clock_gate u_sequence_gate (
    .clk     (clk),
    .enable  (sb_done | active),
    .test_en (test_en),
    .gclk    (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      second_cycle <= 1'b0;
      drain_sel    <= '0;
      group_sel    <= '0;
    end else begin
      group_sel <= drain_sel[TAP_BITS-1:2];
      if (!active) begin
        active       <= sb_done;
        second_cycle <= sb_done;
      end else begin
        second_cycle <= !second_cycle;
        if (second_cycle) begin
          if (drain_sel == TAP_BITS'(LANES - 1)) begin
            active    <= 1'b0;
            drain_sel <= '0;
          end else begin
            drain_sel <= drain_sel + 1'b1;
          end
        end
      end
    end
  end

  // GROUP MUX
  logic [2*ACC_BITS-1:0] group_word [GROUPS];
  logic                  word_clk;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_word[group] = group_data[group*2*ACC_BITS +: 2*ACC_BITS];
  end

  srr_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (active & second_cycle),
    .test_en (test_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word      <= '0;
      word_clip <= 1'b0;
    end else begin
      word      <= group_word[group_sel];
      word_clip <= group_clip[group_sel];
    end
  end

endmodule
