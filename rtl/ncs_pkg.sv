// Shared types and packet constants

package ncs_pkg;

  // one macro request of a window client
  typedef struct packed {
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] wd;
  } win_req_t;

  // command packet types
  localparam logic [7:0] CMD_CONFIG = 8'h01;
  localparam logic [7:0] CMD_START  = 8'h02;
  localparam logic [7:0] CMD_READ   = 8'h03;
  localparam logic [7:0] CMD_STATUS = 8'h04;

  // command body lengths
  localparam logic [15:0] CONFIG_LENGTH = 16'd2;
  localparam logic [15:0] START_LENGTH  = 16'd0;
  localparam logic [15:0] READ_LENGTH   = 16'd1;
  localparam logic [15:0] STATUS_LENGTH = 16'd0;

  // report packet types
  localparam logic [7:0] RPT_RESULT  = 8'h81;
  localparam logic [7:0] RPT_SAMPLES = 8'h82;
  localparam logic [7:0] RPT_STATUS  = 8'h83;

  // report body lengths
  localparam logic [15:0] RESULT_LENGTH  = 16'd5;
  localparam logic [15:0] SAMPLES_LENGTH = 16'd2048;
  localparam logic [15:0] REPORT_STATUS_LENGTH = 16'd1;

  // status tags
  localparam logic [7:0] TAG_SEQUENCER = 8'd0;
  localparam logic [7:0] TAG_LINK      = 8'd1;

endpackage
