// Consistency check: profile peak and first path, early-window energy, decision and timestamp.
module srr_check
  import srr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  // CONFIGURATION
  input  logic [2:0]            cfg_nseg_m1,
  input  logic [4:0]            cfg_nsb_m1,
  input  logic [2:0]            cfg_fp_shift,
  input  logic [4:0]            cfg_spread_max,
  input  logic [3:0]            cfg_early,
  input  logic [2:0]            cfg_guard,
  input  logic [4:0]            cfg_early_shift,
  input  logic [15:0]           cfg_ant_delay,

  // MEASUREMENT
  input  logic                  start,
  input  logic [TIME_BITS-1:0]  meas_t0,
  input  logic                  meas_lost,
  input  logic                  fp_found,
  input  logic [TAP_BITS-1:0]   fp_min,
  input  logic [TAP_BITS-1:0]   fp_max,
  input  logic                  clipped,          // a lane clipped in the measurement

  // MEMORIES
  input  logic [31:0]           eng_rdata,
  input  logic [3:0][31:0]      raw_rdata,
  output logic                  eng_enable,
  output logic [7:0]            eng_addr,
  output logic [3:0]            raw_enable,
  output logic [7:0]            raw_addr,

  // FOLD SQUARER PAIR
  output logic                  share_select,
  output logic                  share_valid,
  output logic [2*ACC_BITS-1:0] share_word,
  input  logic                  share_energy_valid,
  input  logic [2*ACC_BITS-1:0] share_energy,

  // RESULT
  output logic                  result_write,
  output logic [63:0]           result_word,
  output logic                  busy
);

  typedef enum logic [2:0] {
    IDLE,
    PROFILE,
    SETUP,
    WINDOW,
    FLUSH,
    DECIDE,
    REPORT
  } state_t;

  // The last window read reaches the early-energy register seven cycles after it is presented:
  // two in the SRAM and its pin register, one in the word register, three in the squarer pair
  // and one in the maximum.
  localparam int FLUSH_CYCLES = 7;

  state_t              state;
  logic                hit;
  logic                skip_window;
  logic                window_row_end;
  logic                window_last_read;
  logic                divider_busy;
  logic [31:0]         early_threshold;
  logic [2:0]          flush_count;

  // PROFILE READS
  // Both passes read ENG[0] to ENG[LANES-1] back to back. The first-path pass compares against
  // the peak, which is final by then because the two-cycle read latency separates the passes.
  logic                second_pass;
  logic [TAP_BITS-1:0] eng_tap;
  logic [1:0]          eng_tag_valid;      // read in flight, one bit per cycle of latency
  logic [1:0]          eng_tag_pass;
  logic [TAP_BITS-1:0] receive_tap;
  logic [TAP_BITS-1:0] path_tap;           // fp_p
  logic [31:0]         path_energy;        // E_fp

  assign eng_addr = {3'd0, eng_tap};

  // WINDOW READS
  logic [3:0]          window_row;         // row u reads slot u and, where stored, slot 16 + u
  logic [TAP_BITS-1:0] window_tap;
  logic [2:0]          window_left;        // taps left in the row, less one
  logic [TAP_BITS-1:0] window_start;
  logic [3:0]          rows_last;
  logic [4:0]          upper_rows;         // rows whose slot 16 + row holds this measurement
  logic [2:0]          window_taps_m1;     // taps in the window, less one
  logic [2:0]          raw_row;
  logic [TAP_BITS-1:0] raw_tap;
  logic [1:0]          raw_tag_lower;
  logic [1:0]          raw_tag_upper;
  logic [1:0]          raw_tag_high;       // RAW1 or RAW3 rather than RAW0 or RAW2

  assign raw_addr         = {raw_row, raw_tap};
  assign window_taps_m1   = 3'(cfg_early - {1'b0, cfg_guard} - 4'd1);
  assign window_row_end   = (window_left == 3'd0);
  assign window_last_read = window_row_end & (window_row == rows_last);

  // CONTROL
  logic control_clk;

  srr_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (start | busy),
    .test_en (test_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      eng_enable    <= 1'b0;
      eng_tap       <= '0;
      second_pass   <= 1'b0;
      eng_tag_valid <= '0;
      eng_tag_pass  <= '0;
      receive_tap   <= '0;
      raw_enable    <= '0;
      raw_row       <= '0;
      raw_tap       <= '0;
      raw_tag_lower <= '0;
      raw_tag_upper <= '0;
      raw_tag_high  <= '0;
      window_row    <= '0;
      window_tap    <= '0;
      window_left   <= '0;
      flush_count   <= '0;
    end else begin
      eng_tag_valid <= {eng_tag_valid[0], eng_enable};
      eng_tag_pass  <= {eng_tag_pass[0], second_pass};
      raw_tag_lower <= {raw_tag_lower[0], raw_enable[0] | raw_enable[1]};
      raw_tag_upper <= {raw_tag_upper[0], raw_enable[2] | raw_enable[3]};
      raw_tag_high  <= {raw_tag_high[0], raw_enable[1] | raw_enable[3]};
      raw_enable    <= '0;

      case (state)
        IDLE: begin
          if (start) begin
            state       <= PROFILE;
            eng_enable  <= 1'b1;
            eng_tap     <= '0;
            second_pass <= 1'b0;
            receive_tap <= '0;
          end
        end

        PROFILE: begin
          if (eng_tag_valid[1] & eng_tag_pass[1]) begin
            receive_tap <= receive_tap + 1'b1;
          end
          if (hit) begin
            state      <= SETUP;
            eng_enable <= 1'b0;
          end else if (eng_enable) begin
            if (eng_tap == TAP_BITS'(LANES - 1)) begin
              eng_tap     <= '0;
              second_pass <= 1'b1;
              eng_enable  <= !second_pass;
            end else begin
              eng_tap <= eng_tap + 1'b1;
            end
          end
        end

        SETUP: begin
          if (skip_window) begin
            state <= FLUSH;
          end else begin
            state <= WINDOW;
          end
          window_row  <= '0;
          window_tap  <= TAP_BITS'(path_tap - TAP_BITS'(cfg_early));
          window_left <= window_taps_m1;
          flush_count <= 3'(FLUSH_CYCLES - 1);
        end

        WINDOW: begin
          raw_enable[0] <= !window_row[3];
          raw_enable[1] <= window_row[3];
          raw_enable[2] <= !window_row[3] & ({1'b0, window_row} < upper_rows);
          raw_enable[3] <= window_row[3] & ({1'b0, window_row} < upper_rows);
          raw_row       <= window_row[2:0];
          raw_tap       <= window_tap;
          if (window_row_end) begin
            window_row  <= window_row + 1'b1;
            window_tap  <= window_start;
            window_left <= window_taps_m1;
          end else begin
            window_tap  <= window_tap + 1'b1;
            window_left <= window_left - 1'b1;
          end
          if (window_last_read) begin
            state <= FLUSH;
          end
        end

        FLUSH: begin
          if (flush_count != 3'd0) begin
            flush_count <= flush_count - 1'b1;
          end else if (!divider_busy) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          state <= REPORT;
        end

        default: begin                  // REPORT
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy         = (state != IDLE);
  assign share_select = busy;
  assign result_write = (state == REPORT);

  // PEAK
  logic [31:0] peak;
  logic        peak_clk;

  srr_clock_gate u_peak_gate (
    .clk     (clk),
    .enable  (start | (eng_tag_valid[1] & !eng_tag_pass[1])),
    .test_en (test_en),
    .gclk    (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= '0;
    end else if (start) begin
      peak <= '0;
    end else if (eng_rdata > peak) begin
      peak <= eng_rdata;
    end
  end

  // PROFILE FIRST PATH
  logic                path_clk;

  assign hit = (state == PROFILE) & eng_tag_valid[1] & eng_tag_pass[1] & (eng_rdata >= (peak >> cfg_fp_shift));

  srr_clock_gate u_path_gate (
    .clk     (clk),
    .enable  (hit),
    .test_en (test_en),
    .gclk    (path_clk)
  );

  always_ff @(posedge path_clk or negedge rst_n) begin
    if (!rst_n) begin
      path_tap    <= '0;
      path_energy <= '0;
    end else begin
      path_tap    <= receive_tap;
      path_energy <= eng_rdata;
    end
  end

  // EARLY TESTS AND WINDOW SETUP
  logic [8:0]         count;               // N, sub-bursts in the measurement
  logic               unobservable;
  logic               spread;
  logic signed [17:0] ts_offset;
  logic               unobservable_next;
  logic               spread_next;
  logic [TAP_BITS:0]  late_spread;         // fp_max - fp_p, negative when the top bit is set
  logic [TAP_BITS:0]  early_spread;        // fp_p - fp_min
  logic               count_clk;
  logic               setup_clk;

  assign unobservable_next = ({1'b0, path_tap} < {2'b0, cfg_early});
  assign late_spread       = {1'b0, fp_max} - {1'b0, path_tap};
  assign early_spread      = {1'b0, path_tap} - {1'b0, fp_min};
  assign spread_next       = (!late_spread[TAP_BITS] & (late_spread[TAP_BITS-1:0] > cfg_spread_max))
                           | (!early_spread[TAP_BITS] & (early_spread[TAP_BITS-1:0] > cfg_spread_max));
  assign skip_window       = meas_lost | !fp_found | unobservable_next | spread_next;

  srr_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (start),
    .test_en (test_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= ({6'd0, cfg_nseg_m1} + 9'd1) * ({4'd0, cfg_nsb_m1} + 9'd1);
    end
  end

  srr_clock_gate u_setup_gate (
    .clk     (clk),
    .enable  (state == SETUP),
    .test_en (test_en),
    .gclk    (setup_clk)
  );

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      unobservable <= 1'b0;
      spread       <= 1'b0;
      window_start <= '0;
      rows_last    <= '0;
      upper_rows   <= '0;
      ts_offset    <= '0;
    end else begin
      unobservable <= unobservable_next;
      spread       <= spread_next;
      window_start <= TAP_BITS'(path_tap - TAP_BITS'(cfg_early));
      rows_last    <= (count >= 9'd16) ? 4'd15 : 4'(count - 9'd1);
      upper_rows   <= (count >= 9'd32) ? 5'd16 : (count > 9'd16) ? 5'(count - 9'd16) : 5'd0;
      ts_offset    <= 18'(OFF) + {13'd0, path_tap} - {2'b0, cfg_ant_delay};
    end
  end

  // EARLY THRESHOLD
  srr_divider #(
    .DIVIDEND_BITS (32),
    .DIVISOR_BITS  (9)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (test_en),
    .start    (state == SETUP),
    .dividend (path_energy >> cfg_early_shift),
    .divisor  (count),
    .busy     (divider_busy),
    .quotient (early_threshold)
  );

  // WINDOW WORDS
  // Slots 0 to 15 (RAW0, RAW1) are squared by the fold's squarer pair, which is idle during the
  // check, and slots 16 to 31 (RAW2, RAW3) by the check's own pair. The words are registered
  // here first because RAW0 to RAW2 sit far from the squarers.
  logic [2*ACC_BITS-1:0] lower_word;
  logic [2*ACC_BITS-1:0] upper_word;
  logic [2*ACC_BITS-1:0] lower_q;
  logic [2*ACC_BITS-1:0] upper_q;
  logic                  lower_valid;
  logic                  upper_valid;
  logic                  word_clk;

  assign lower_word = raw_tag_high[1] ? {raw_rdata[1][16+:ACC_BITS], raw_rdata[1][0+:ACC_BITS]}
                                      : {raw_rdata[0][16+:ACC_BITS], raw_rdata[0][0+:ACC_BITS]};
  assign upper_word = raw_tag_high[1] ? {raw_rdata[3][16+:ACC_BITS], raw_rdata[3][0+:ACC_BITS]}
                                      : {raw_rdata[2][16+:ACC_BITS], raw_rdata[2][0+:ACC_BITS]};

  srr_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (raw_tag_lower[1]),
    .test_en (test_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_q <= '0;
      upper_q <= '0;
    end else begin
      lower_q <= lower_word;
      upper_q <= upper_word;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_valid <= 1'b0;
      upper_valid <= 1'b0;
    end else begin
      lower_valid <= raw_tag_lower[1];
      upper_valid <= raw_tag_upper[1];
    end
  end

  assign share_valid = lower_valid;
  assign share_word  = lower_q;

  logic                  own_energy_valid;
  logic [2*ACC_BITS-1:0] own_energy;

  srr_energy u_energy (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (upper_valid),
    .word      (upper_q),
    .out_valid (own_energy_valid),
    .energy    (own_energy)
  );

  // EARLY ENERGY
  // The three-way maximum uses three comparators side by side to keep one comparator in the path.
  logic [2*ACC_BITS-1:0] early_energy;
  logic [2*ACC_BITS-1:0] lower_energy;
  logic [2*ACC_BITS-1:0] upper_energy;
  logic                  lower_over_upper;
  logic                  lower_over_max;
  logic                  upper_over_max;
  logic                  early_clk;

  assign lower_energy     = (busy & share_energy_valid) ? share_energy : '0;
  assign upper_energy     = own_energy_valid ? own_energy : '0;
  assign lower_over_upper = lower_energy > upper_energy;
  assign lower_over_max   = lower_energy > early_energy;
  assign upper_over_max   = upper_energy > early_energy;

  srr_clock_gate u_early_gate (
    .clk     (clk),
    .enable  (start | (busy & share_energy_valid) | own_energy_valid),
    .test_en (test_en),
    .gclk    (early_clk)
  );

  always_ff @(posedge early_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_energy <= '0;
    end else if (start) begin
      early_energy <= '0;
    end else if (lower_over_upper & lower_over_max) begin
      early_energy <= lower_energy;
    end else if (!lower_over_upper & upper_over_max) begin
      early_energy <= upper_energy;
    end
  end

  // DECISION
  logic [7:0]           code;
  logic [55:0]          timestamp;
  logic                 saturated;
  logic                 decide_clk;

  // A clipped peak, or a tap lowered by a clipped lane, moves the profile threshold, so fp_p may lie
  // ahead of the true first path.
  assign saturated = (&peak) | clipped;

  srr_clock_gate u_decide_gate (
    .clk     (clk),
    .enable  (state == DECIDE),
    .test_en (test_en),
    .gclk    (decide_clk)
  );

  always_ff @(posedge decide_clk or negedge rst_n) begin
    if (!rst_n) begin
      code      <= CODE_ACCEPT;
      timestamp <= '0;
    end else begin
      if (meas_lost) begin
        code <= CODE_SAMPLE_LOST;
      end else if (!fp_found) begin
        code <= CODE_NO_PATH;
      end else if (saturated) begin
        code <= CODE_SATURATED;
      end else if (unobservable) begin
        code <= CODE_UNOBSERVABLE;
      end else if (spread) begin
        code <= CODE_SPREAD;
      end else if ({4'd0, early_energy} > early_threshold) begin
        code <= CODE_EARLY_ENERGY;
      end else begin
        code <= CODE_ACCEPT;
      end
      timestamp <= {meas_t0, 2'b00} + 56'(ts_offset);
    end
  end

  assign result_word = {code, (code == CODE_ACCEPT) ? timestamp : 56'd0};

endmodule
