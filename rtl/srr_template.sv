// Template expander: nibble select, alignment stages and the chip register.
module srr_template (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        en,
  input  logic [31:0] head,         // FIFO head word
  input  logic [2:0]  nibble_sel,
  input  logic        window_add,
  input  logic        window_first,
  output logic [9:0]  tmpl_q        // {first, add, chip 3 .. chip 0}, chip as {minus, plus}
);

  // A nibble places one pulse, or a pair of opposite pulses two chips apart.
  // Pulses are placed by shifts rather than by indexed writes, because Yosys turns an
  // indexed write into a negative-offset part-select that Verilator reads wrongly in the netlist.
  function automatic logic [7:0] expand(input logic [3:0] nibble);
    logic [7:0] chips;
    chips = 8'(nibble[2] ? 2'b10 : 2'b01) << (2 * nibble[1:0]);
    if (nibble[3]) begin
      chips = chips | (8'(nibble[2] ? 2'b01 : 2'b10) << (2 * (nibble[1:0] ^ 2'd2)));
    end
    return chips;
  endfunction

  // ALIGNMENT STAGES
  // Two nibble stages ahead of tmpl_q keep the template level with the four derotator stages.
  logic       template_clk;
  logic [3:0] nibble_q [2];
  logic [1:0] add_q;
  logic [1:0] first_q;

  srr_clock_gate u_template_gate (
    .clk     (clk),
    .enable  (en),
    .test_en (test_en),
    .gclk    (template_clk)
  );

  always_ff @(posedge template_clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble_q[0] <= '0;
      nibble_q[1] <= '0;
      add_q       <= '0;
      first_q     <= '0;
      tmpl_q      <= '0;
    end else begin
      nibble_q[0] <= head[4*nibble_sel +: 4];
      nibble_q[1] <= nibble_q[0];
      add_q       <= {add_q[0], window_add};
      first_q     <= {first_q[0], window_first};
      tmpl_q      <= {first_q[1], add_q[1], add_q[1] ? expand(nibble_q[1]) : 8'd0};
    end
  end

endmodule
