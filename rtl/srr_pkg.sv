// Sizes, configuration layout and status codes shared by the srr_rx units.
package srr_pkg;

  // SIZES
  localparam int LANES      = 24;                       // delay hypotheses, one lane each
  localparam int GROUPS     = LANES / 4;                // lanes per broadcast register: 4
  localparam int WDLY       = (LANES - 1 + 3) / 4;      // delay-line fill before the first add
  localparam int OFF        = 4 * WDLY - (LANES - 1);   // sample offset of tap 0
  localparam int TAP_BITS   = 5;
  localparam int SMP_BITS   = 7;                        // derotated I or Q
  localparam int ACC_BITS   = 14;                       // lane accumulator I or Q
  localparam int TIME_BITS  = 54;                       // core cycle counter
  localparam int MIN_PERIOD = 137;                      // minimum pulse interval in cycles

  // CONFIGURATION FIELDS
  localparam int CFG_NSEG        = 0;     // 3 bits, segments - 1
  localparam int CFG_NSB         = 3;     // 5 bits, sub-bursts per segment - 1
  localparam int CFG_SB_PERIOD   = 8;     // 10 bits, enabled cycles per sub-burst
  localparam int CFG_SB_WORDS    = 18;    // 4 bits, keystream words per sub-burst
  localparam int CFG_NCO_FREQ    = 22;    // 16 bits, phase step per sample
  localparam int CFG_NCO_PHASE   = 38;    // 16 bits, phase of the first sample
  localparam int CFG_FP_THRESH   = 54;    // 28 bits, sub-burst first-path energy
  localparam int CFG_FP_SHIFT    = 82;    // 3 bits, profile first path below the peak
  localparam int CFG_SPREAD_MAX  = 85;    // 5 bits, taps
  localparam int CFG_EARLY       = 90;    // 4 bits, early window start before fp
  localparam int CFG_GUARD       = 94;    // 3 bits, early window end before fp
  localparam int CFG_EARLY_SHIFT = 97;    // 5 bits, early threshold below fp energy
  localparam int CFG_ANT_DELAY   = 102;   // 16 bits, samples subtracted from the timestamp
  localparam int CFG_READOUT     = 118;   // 1 bit, profile read-out after the result
  localparam int CFG_BITS        = 119;

  // RING STATUS FIELDS, ABOVE THE CONFIGURATION
  localparam int ST_REFUSED     = 0;      // sticky, an update was refused
  localparam int ST_PENDING     = 1;      // update handshake in progress
  localparam int ST_CFG_OK      = 2;      // core holds a valid configuration
  localparam int ST_BUSY        = 3;      // a measurement is pending in the core
  localparam int ST_LAST_STATUS = 4;      // 8 bits, status code of the last result
  localparam int ST_FOLD_MAX    = 12;     // 7 bits, longest fold of the last measurement
  localparam int STATUS_BITS    = 19;
  localparam int RING_BITS      = CFG_BITS + STATUS_BITS;

  // RESULT STATUS CODES
  localparam logic [7:0] CODE_ACCEPT       = 8'h00;
  localparam logic [7:0] CODE_SAMPLE_LOST  = 8'h01;
  localparam logic [7:0] CODE_NO_PATH      = 8'h02;
  localparam logic [7:0] CODE_UNOBSERVABLE = 8'h03;
  localparam logic [7:0] CODE_SPREAD       = 8'h04;
  localparam logic [7:0] CODE_EARLY_ENERGY = 8'h05;
  localparam logic [7:0] CODE_SATURATED    = 8'h06;

endpackage
