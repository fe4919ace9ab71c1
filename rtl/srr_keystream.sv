// Keystream pin registers, four-word FIFO and ks_ready.
module srr_keystream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [31:0] ks_data,
  input  logic        ks_valid,
  output logic        ks_ready,
  input  logic        cfg_ok,
  input  logic        cfg_pending,
  input  logic [2:0]  cfg_nseg_m1,
  input  logic [4:0]  cfg_nsb_m1,
  input  logic [3:0]  cfg_sb_words,
  input  logic        idle,          // sequencer is idle
  input  logic        pop,           // expander finished the head word
  output logic [31:0] head,
  output logic        take,          // a word transfers at this edge
  output logic        filled_next    // the FIFO holds a word after this edge
);

  // PIN REGISTERS
  logic        ks_ready_q;
  logic        take_q;
  logic        word_clk;
  logic [31:0] word_q;

  assign take = ks_valid & ks_ready_q;
  assign ks_ready = ks_ready_q;

  srr_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (take),
    .test_en (test_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= '0;
    end else begin
      word_q <= ks_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q <= 1'b0;
    end else begin
      take_q <= take;
    end
  end

  // FIFO
  logic [31:0] entry [4];
  logic [1:0]  write_ptr_q;
  logic [1:0]  read_ptr_q;
  logic [2:0]  count_q;
  logic [2:0]  count_next;
  logic        pointer_clk;

  assign count_next = count_q + 3'(take_q) - 3'(pop);
  assign filled_next = count_next != 3'd0;
  assign head = entry[read_ptr_q];

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry_q;

    srr_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (take_q && write_ptr_q == 2'(i)),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= word_q;
      end
    end

    assign entry[i] = entry_q;
  end

  srr_clock_gate u_pointer_gate (
    .clk     (clk),
    .enable  (take_q | pop),
    .test_en (test_en),
    .gclk    (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + 2'(take_q);
      read_ptr_q  <= read_ptr_q + 2'(pop);
      count_q     <= count_next;
    end
  end

  // WORDS OWED BY THE ENGINE
  // Counted as segments, sub-bursts and words left, so no multiply of the configuration is needed.
  // The counters reload while the sequencer is idle and holds no word, and not while ks_ready is
  // high, so that ks_valid reaches only a clock gate enable. The configuration cannot change
  // then, because a pending load has already dropped ks_ready.
  logic       owed_clk;
  logic       empty;
  logic       reload;
  logic       owed_done_q;
  logic [2:0] seg_left_q;
  logic [4:0] sb_left_q;
  logic [3:0] word_left_q;
  logic       owed_last;

  assign empty = idle && count_q == 3'd0 && !take_q;
  assign reload = empty && !ks_ready_q;
  assign owed_last = seg_left_q == 3'd0 && sb_left_q == 5'd0 && word_left_q == 4'd1;

  srr_clock_gate u_owed_gate (
    .clk     (clk),
    .enable  (take | reload),
    .test_en (test_en),
    .gclk    (owed_clk)
  );

  always_ff @(posedge owed_clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_done_q <= 1'b1;
      seg_left_q  <= '0;
      sb_left_q   <= '0;
      word_left_q <= '0;
    end else if (reload) begin
      owed_done_q <= 1'b0;
      seg_left_q  <= cfg_nseg_m1;
      sb_left_q   <= cfg_nsb_m1;
      word_left_q <= cfg_sb_words;
    end else begin
      if (word_left_q > 4'd1) begin
        word_left_q <= word_left_q - 4'd1;
      end else if (sb_left_q != 5'd0) begin
        sb_left_q   <= sb_left_q - 5'd1;
        word_left_q <= cfg_sb_words;
      end else if (seg_left_q != 3'd0) begin
        seg_left_q  <= seg_left_q - 3'd1;
        sb_left_q   <= cfg_nsb_m1;
        word_left_q <= cfg_sb_words;
      end else begin
        owed_done_q <= 1'b1;
      end
    end
  end

  // READY
  // ks_ready is a register, so it assumes that the word it offers now is taken. It therefore
  // needs two owed words while high, and room for the word in the pin register and the next one.
  // A pending configuration load holds it low only between measurements, where the load can be
  // made. Inside a measurement the load waits for its end, so holding ks_ready would deadlock.
  logic owed_enough;
  logic room;

  assign owed_enough = !owed_done_q && !(ks_ready_q && owed_last);
  assign room = 4'(count_next) + 4'(ks_ready_q) <= 4'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ks_ready_q <= 1'b0;
    end else begin
      ks_ready_q <= cfg_ok && !(cfg_pending && empty) && owed_enough && room;
    end
  end

endmodule
