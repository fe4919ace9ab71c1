// Four lanes behind one template broadcast register, with the first drain stage.
module srr_lane_group
  import srr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_en,
  input  logic                    en,
  input  logic                    drain_window,
  input  logic [9:0]              tmpl,           // {first, add, chips} from srr_template
  input  logic [7*2*SMP_BITS-1:0] taps,           // seven delay-line positions, lowest first
  input  logic [1:0]              drain_sel,
  output logic [2*ACC_BITS-1:0]   drain_q,        // {Q, I} of the selected lane
  output logic                    drain_clip_q    // its clip flag
);

  // BROADCAST REGISTER
  // Every group has its own copy so that the template reaches its lanes from nearby. Keep is set
  // on the process, where it reaches the flops, so that flat synthesis cannot merge the copies.
  logic       tmpl_clk;
  logic [9:0] tmpl_q;
  logic       acc_add_q;
  logic       acc_first_q;

  srr_clock_gate u_tmpl_gate (
    .clk     (clk),
    .enable  (en),
    .test_en (test_en),
    .gclk    (tmpl_clk)
  );

  (* keep *)
  always_ff @(posedge tmpl_clk or negedge rst_n) begin
    if (!rst_n) begin
      tmpl_q      <= '0;
      acc_add_q   <= 1'b0;
      acc_first_q <= 1'b0;
    end else begin
      tmpl_q      <= tmpl;
      acc_add_q   <= tmpl_q[8];
      acc_first_q <= tmpl_q[9];
    end
  end

  // LANES
  logic                  sum_en;
  logic                  acc_en;
  logic [2*ACC_BITS-1:0] acc [4];
  logic [3:0]            clip;

  assign sum_en = en & tmpl_q[8];
  assign acc_en = en & acc_add_q;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    srr_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_en   (test_en),
      .sum_en    (sum_en),
      .acc_en    (acc_en),
      .acc_first (acc_first_q),
      .chips     (tmpl_q[7:0]),
      .samples   (taps[(3-lane)*2*SMP_BITS +: 4*2*SMP_BITS]),
      .acc       (acc[lane]),
      .clip      (clip[lane])
    );
  end

  // FIRST DRAIN STAGE
  logic drain_clk;

  srr_clock_gate u_drain_gate (
    .clk     (clk),
    .enable  (drain_window),
    .test_en (test_en),
    .gclk    (drain_clk)
  );

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_q      <= '0;
      drain_clip_q <= 1'b0;
    end else begin
      drain_q      <= acc[drain_sel];
      drain_clip_q <= clip[drain_sel];
    end
  end

endmodule
