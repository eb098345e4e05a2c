// Top level constants
package igr_top_pkg;

  // Host link records
  localparam logic [3:0] RECORD_FRAME = 4'd1;
  localparam logic [3:0] RECORD_RESPONSE = 4'd2;
  localparam logic [3:0] RECORD_ABORT = 4'd3;

  // Configuration packet operations
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_PRESET = 2'd2;

  // Ring flit kinds
  localparam logic [1:0] FLIT_READ = 2'd0;
  localparam logic [1:0] FLIT_WRITE = 2'd1;
  localparam logic [1:0] FLIT_RESPONSE = 2'd2;
  localparam logic [1:0] FLIT_BROADCAST = 2'd3;

  // Top station register addresses
  localparam logic [10:0] REG_TOP_ID_REV = 11'h000;
  localparam logic [10:0] REG_TOP_CTRL = 11'h001;
  localparam logic [10:0] REG_AGE_LIMIT = 11'h002;
  localparam logic [10:0] REG_SCRUB_INTERVAL = 11'h003;
  localparam logic [10:0] REG_TRIG_CTRL = 11'h004;
  localparam logic [10:0] REG_POST_COUNT = 11'h005;
  localparam logic [10:0] REG_TRIG_STATUS = 11'h006;
  localparam logic [10:0] REG_TRIG_STAGE0 = 11'h008;
  localparam logic [10:0] REG_TRIG_STAGE1 = 11'h009;
  localparam logic [10:0] REG_TRIG_STAGE2 = 11'h00A;
  localparam logic [10:0] REG_EXCH_ALLOC = 11'h010;
  localparam logic [10:0] REG_EXCH_CLOSE = 11'h011;
  localparam logic [10:0] REG_EXCH_REPLACED = 11'h012;
  localparam logic [10:0] REG_EXCH_AGED = 11'h013;
  localparam logic [10:0] REG_RECORDS_SENT = 11'h014;
  localparam logic [10:0] REG_FRAMES_NOT_CAPTURED = 11'h015;
  localparam logic [10:0] REG_HOST_STATUS = 11'h016;

  // Top identification, base revision
  localparam logic [31:0] TOP_ID_REV = 32'h1A4E_1001;

endpackage
