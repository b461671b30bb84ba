// Sequence detector parameters

package mlse_pkg;

  // Decoder units, 4 to 8
  parameter int NUM_UNITS = 6;

  // Block framing
  parameter int BLOCK_STEPS = 128;
  parameter int WARMUP_STEPS = 16;
  parameter int DECIDED_STEPS = 96;
  parameter int WORD_SAMPLES = 8;
  parameter int BLOCK_WORDS = 16;
  parameter int BLOCK_STRIDE_WORDS = 12;

  // Output buffer slots, one block each
  parameter int OB_SLOTS = 42;

  // Table copy: E, F1, F2 in that order
  parameter int TABLE_ENTRIES = 48;

endpackage
