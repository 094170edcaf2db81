// Shared sizes and field layouts of the CLI-RSSI engine.
package cli_pkg;

  // SIZING
  localparam int N_ACC = 4;                          // accumulator sets
  localparam int N_ANT = 4;
  localparam int N_PRB = 273;
  localparam int N_TONE = 12 * N_PRB;
  localparam int N_SYMBOL = 14;
  localparam int N_SLOT = 20;
  localparam int N_MASK = 24;                        // masks per page
  localparam int MASK_PRBS = 256 / N_ACC;            // PRBs per mask word
  localparam int MASK_WORDS = (N_PRB + MASK_PRBS - 1) / MASK_PRBS;  // words per mask group
  localparam int N_GROUP = N_MASK / N_ACC;          // mask groups per page
  localparam int PAGE_WORDS = 32;                    // mask RAM words per page

  // WIDTHS
  localparam int TONE_W = 16;
  localparam int EST_W = 12;
  localparam int ENERGY_W = 44;
  localparam int PARTIAL_W = 56;
  localparam int STATE_W = 64;
  localparam int RECIP_W = 17;
  localparam int WEIGHT_W = 9;

  // SCHEDULE ENTRY
  typedef struct packed {
    logic [1:0] recip_sel;
    logic [WEIGHT_W-1:0] weight;                     // 0 to 256, in 1/256
    logic [4:0] mask;
    logic [5:0] resource;
    logic last;
    logic en;
  } sched_entry_t;

endpackage
