// ------------------------------------------------------------------
// rhea_atu_tb_pkg.sv  Register map and shared testbench state
// ------------------------------------------------------------------

package rhea_atu_tb_pkg;

  import rhea_atu_model_pkg::*;

  // ---------------------------------------------------------------- register map
  localparam logic [11:0] REG_ID                   = 12'h000;
  localparam logic [11:0] REG_DOMAIN               = 12'h004;
  localparam logic [11:0] REG_CONTROL              = 12'h100;
  localparam logic [11:0] REG_SCRUB_INTERVAL       = 12'h104;
  localparam logic [11:0] REG_STATUS               = 12'h108;
  localparam logic [11:0] REG_COMMAND              = 12'h10c;
  localparam logic [11:0] REG_INVALIDATE_KEY       = 12'h110;
  localparam logic [11:0] REG_MIGRATE_KEY          = 12'h120;
  localparam logic [11:0] REG_MIGRATE_MAP          = 12'h124;
  localparam logic [11:0] REG_MIGRATE_BASE         = 12'h128;
  localparam logic [11:0] REG_MIGRATE_CONTROL      = 12'h12c;
  localparam logic [11:0] REG_EPOCH_COUNT0         = 12'h130;
  localparam logic [11:0] REG_INJECT_CONTROL       = 12'h140;
  localparam logic [11:0] REG_INJECT_MASK_LO       = 12'h144;
  localparam logic [11:0] REG_INJECT_MASK_HI       = 12'h148;
  localparam logic [11:0] REG_COUNT_TAG_CORRECTED  = 12'h150;
  localparam logic [11:0] REG_COUNT_DATA_CORRECTED = 12'h154;
  localparam logic [11:0] REG_COUNT_UNCORRECTABLE  = 12'h158;
  localparam logic [11:0] REG_COUNT_FILL_DROPPED   = 12'h15c;
  localparam logic [11:0] REG_COUNT_COMPL_DROPPED  = 12'h160;
  localparam logic [11:0] REG_JOB0                 = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h4154_5501;

  // STATUS fields
  localparam int STATUS_CLEAR_BIT   = 0;
  localparam int STATUS_PENDING_BIT = 1;
  localparam int STATUS_HOLD_BIT    = 4;

  // MIGRATE_CONTROL phases
  localparam logic [1:0] PHASE_IDLE       = 2'd0;
  localparam logic [1:0] PHASE_HELD       = 2'd1;
  localparam logic [1:0] PHASE_DRAINING   = 2'd2;
  localparam logic [1:0] PHASE_INSTALLING = 2'd3;

  // ---------------------------------------------------------------- shared state
  rhea_atu_model model;
  real           clk_period_ns = 0.941;
  real           pclk_period_ns = 10.0;

  // Resets take this many clk edges to reach every port of the main domain
  localparam int RESET_EDGES = 2;
  // Tag clear after the main reset, in cycles
  localparam int CLEAR_CYCLES = 256;

  // Set once the first main reset has reached the ports. Outputs before
  // that come from the power-up state and are not judged.
  bit main_reset_acted = 1'b0;

endpackage
