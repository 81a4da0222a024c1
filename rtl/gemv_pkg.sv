// Sizes and encodings used by every unit of the GEMV engine.
package gemv_pkg;

  // SIZING
  localparam int LANES = 8;
  localparam int RESET_RELEASE_CYCLES = 12;

  // STORAGE
  localparam int BANKS = 8;
  localparam int SLOTS = 64;
  localparam int WORDS = 32;               // 32-bit words in a row segment
  localparam int LANE_BITS = $clog2(LANES);
  localparam int SLOT_BITS = 6;
  localparam int WORD_BITS = 5;
  localparam int ROW_BITS = 14;
  localparam int ADDRESS_BITS = 8;         // bank address {slot, word[4:3]}
  localparam int COUNT_BITS = 7;           // 0 to 64 rows
  localparam int SUM_BITS = 32;
  localparam int ENTRY_BITS = ROW_BITS + SUM_BITS;
  localparam int BEAT_BITS = 128;
  localparam int TAG_BITS = 16;
  localparam int EPOCHS = 3;              // activation slice registers
  localparam int EPOCH_BITS = 2;

  // PACKET TYPES
  localparam logic [1:0] TYPE_NONE = 2'b00;
  localparam logic [1:0] TYPE_ACT = 2'b01;
  localparam logic [1:0] TYPE_ROW = 2'b10;
  localparam logic [1:0] TYPE_CFG = 2'b11;

endpackage
