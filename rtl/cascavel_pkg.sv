// Sizes and constants shared by the partitions and the top.
package cascavel_pkg;

  // SIZING
  localparam int LANES = 3;                       // lanes per partition, 1 to 3
  localparam int PARTITIONS = 4;
  localparam int SLOTS = 8;                       // targets per lane
  localparam int PART_TARGETS = SLOTS * LANES;
  localparam int TARGETS = PARTITIONS * PART_TARGETS;
  localparam int CODE_MEMS = PARTITIONS * LANES;
  localparam int MEMS = CODE_MEMS + 3;            // code memories, target, antenna, clutter

  localparam int TARGET_BITS = $clog2(PART_TARGETS);
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // DATAPATH
  localparam int SUM_WIDTH = 20;                  // partition sum per sample
  localparam int TRIG_WIDTH = 12;                 // sine and cosine
  localparam int PHASE_BITS = 10;                 // sine table index
  localparam int SAMPLE_BITS = 13;                // saturates at 8191

  // TIMING
  localparam int LOAD_CYCLES = 32 * LANES + 32;
  localparam int TRIGGER_LATENCY = 32;
  localparam int PART_LATENCY = 14;               // last ring pass to sum_valid at the partition pin
  localparam int CODE_READ_LATENCY = 3;           // code_req to code_rvalid at the partition pins
  localparam int LANE_SUM_WIDTH = 17;             // one lane's sum per sample

  // SCAN
  localparam int PART_CHAINS = 6;
  localparam int TOP_CHAINS = 8;
  localparam int CHAINS = TOP_CHAINS + PARTITIONS * PART_CHAINS;

endpackage
