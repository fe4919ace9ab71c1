// Result port: result word, optional profile read-out, and the ring's status copy.
module srr_result
  import srr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [2:0]  cfg_nseg_m1,
  input  logic        cfg_readout,

  // RESULT WORD
  input  logic        result_write,
  input  logic [63:0] result_word,
  input  logic [6:0]  fold_longest,

  // MEMORIES
  input  logic [31:0] coh_rdata,
  input  logic [31:0] eng_rdata,
  output logic        coh_enable,
  output logic        eng_enable,
  output logic [7:0]  read_addr,

  // PORT
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  // STATUS
  output logic        busy,
  output logic [7:0]  last_status,
  output logic [6:0]  fold_max
);

  typedef enum logic [2:0] {
    IDLE,
    LOW,        // read of the beat's first word presented
    HIGH,       // read of the second word presented
    CATCH,      // first word at the pin register
    READY       // second word at the pin register, held until the stage is free
  } state_t;

  state_t              state;
  logic                stage_full;

  // READ-OUT SEQUENCE
  // Each beat takes two reads of one SRAM, so a beat leaves at most every four cycles. Between
  // beats no read is presented, and the pin register holds the second word until the stage is free.
  logic                eng_phase;          // ENG words, after every COH word
  logic [31:0]         read_word;
  logic [2:0]          segment;
  logic [TAP_BITS-1:0] tap;                // first tap of the beat
  logic                last_beat;
  logic                next_eng_phase;
  logic [2:0]          next_segment;
  logic [TAP_BITS-1:0] next_tap;
  logic                sequence_clk;

  assign read_word      = eng_phase ? eng_rdata : coh_rdata;
  assign last_beat      = eng_phase & (tap == TAP_BITS'(LANES - 2));
  assign next_tap       = (tap == TAP_BITS'(LANES - 2)) ? '0 : tap + TAP_BITS'(2);
  assign next_segment   = (tap == TAP_BITS'(LANES - 2)) ? segment + 1'b1 : segment;
  assign next_eng_phase = eng_phase | ((tap == TAP_BITS'(LANES - 2)) & (segment == cfg_nseg_m1));

  srr_clock_gate u_sequence_gate (
    .clk     (clk),
    .enable  (result_write | (state != IDLE)),
    .test_en (test_en),
    .gclk    (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      eng_phase        <= 1'b0;
      segment          <= '0;
      tap              <= '0;
      coh_enable       <= 1'b0;
      eng_enable       <= 1'b0;
      read_addr        <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (result_write & cfg_readout) begin
            state            <= LOW;
            eng_phase        <= 1'b0;
            segment          <= '0;
            tap              <= '0;
            coh_enable       <= 1'b1;
            read_addr        <= '0;
          end
        end

        LOW: begin
          state        <= HIGH;
          read_addr[0] <= 1'b1;
        end

        HIGH: begin
          state      <= CATCH;
          coh_enable <= 1'b0;
          eng_enable <= 1'b0;
        end

        CATCH: begin
          state <= READY;
        end

        default: begin                  // READY
          if (!stage_full) begin
            if (last_beat) begin
              state <= IDLE;
            end else begin
              state            <= LOW;
              eng_phase        <= next_eng_phase;
              segment          <= next_segment;
              tap              <= next_tap;
              coh_enable       <= !next_eng_phase;
              eng_enable       <= next_eng_phase;
              read_addr        <= {next_eng_phase ? 3'd0 : next_segment, next_tap};
            end
          end
        end
      endcase
    end
  end

  // FIRST WORD OF A BEAT
  logic [31:0] low_word;
  logic        low_clk;

  srr_clock_gate u_low_gate (
    .clk     (clk),
    .enable  (state == CATCH),
    .test_en (test_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_word <= '0;
    end else begin
      low_word <= read_word;
    end
  end

  // STAGE
  // The stage is full while its write toggle differs from the read toggle, which flips on the
  // output register's gated clock. Only that clock gate sees res_ready.
  logic [63:0] stage_data;
  logic        write_toggle;
  logic        read_toggle;
  logic        stage_load;
  logic        stage_clk;

  assign stage_full = write_toggle ^ read_toggle;
  assign stage_load = result_write | ((state == READY) & !stage_full);

  srr_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage_load),
    .test_en (test_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_data   <= '0;
      write_toggle <= 1'b0;
    end else begin
      stage_data   <= result_write ? result_word : {read_word, low_word};
      write_toggle <= !write_toggle;
    end
  end

  // OUTPUT REGISTER
  logic output_clk;

  srr_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (res_valid ? res_ready : stage_full),
    .test_en (test_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data    <= '0;
      res_valid   <= 1'b0;
      read_toggle <= 1'b0;
    end else begin
      res_data    <= stage_data;
      res_valid   <= stage_full;
      read_toggle <= write_toggle;
    end
  end

  assign busy = (state != IDLE) | stage_full | res_valid;

  // RING STATUS
  logic status_clk;

  srr_clock_gate u_status_gate (
    .clk     (clk),
    .enable  (result_write),
    .test_en (test_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_status <= '0;
      fold_max    <= '0;
    end else begin
      last_status <= result_word[63:56];
      fold_max    <= fold_longest;
    end
  end

endmodule
