// Sizes and timing constants shared by the top and the partition
package slc_pkg;

  // Beamformer size. The full-rate product is built with SLC_MAC_COLUMNS defined as 4.
`ifndef SLC_MAC_COLUMNS
`define SLC_MAC_COLUMNS 2
`endif
  parameter int MAC_COLUMNS = `SLC_MAC_COLUMNS;

  // Revision, read in ID bits 7:4. Revision 1, which the full-rate product is built as with
  // SLC_REVISION defined as 1, adds a clip flag for each partition in STATUS bits 15:12.
`ifndef SLC_REVISION
`define SLC_REVISION 0
`endif
  parameter int REVISION = `SLC_REVISION;
  parameter int ELEMENTS = 32;
  parameter int BEAMS = 12;
  parameter int SCIENCE = 8;
  parameter int AUX = 4;

  // Channels and partitions
  parameter int CHANNELS = 32;
  parameter int PARTITIONS = 4;
  parameter int LOCAL_CHANNELS = CHANNELS / PARTITIONS;

  // Stream
  parameter int BEATS = 16;
  parameter int BEAT_WINDOW = 24;
  parameter int FRAMES_PER_INTEGRATION = 64;
  parameter int SAMPLE_CYCLES = 96 / MAC_COLUMNS;
  parameter int PARTITION_CYCLES = 384 / MAC_COLUMNS;

  // Covariance words of one channel: 10 auxiliary, 32 auxiliary-science
  parameter int COV_WORDS = 42;

  // Solver read of the held covariance bank, partition input register to output register
  parameter int SLV_RD_LATENCY = 4;

endpackage
