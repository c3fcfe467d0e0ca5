// Fabric side of the command and report links, and the two crossing FIFOs.
//
// The command framer counts each packet on the fabric port and pushes its words
// into the command FIFO. The report framer pops the report FIFO onto the port.
// Both framers are reset by the fabric reset alone, so they stay framed through
// a main-domain reset: the rest of a cut command packet is dropped, a cut report
// packet is padded with zero words, and a link STATUS packet follows at the next
// report packet boundary once the main domain is back.

module ncs_link
  import ncs_pkg::*;
(
  input  logic        clk,
  input  logic        fab_clk,
  input  logic        rst_port_n,
  input  logic        fab_rst_port_n,
  input  logic        test_mode,

  // fabric ports
  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,
  output logic        rpt_valid,
  output logic [31:0] rpt_data,
  input  logic        rpt_ready,

  // main side
  output logic [31:0] cmd_word,
  output logic        cmd_avail,
  input  logic        cmd_take,
  input  logic [31:0] rpt_word,
  input  logic        rpt_push,
  output logic [3:0]  rpt_space,
  output logic        fab_in_reset
);

  localparam int CMD_DEPTH_LOG2 = 3;
  localparam int RPT_DEPTH_LOG2 = 3;
  localparam int MAIN_HOLD = 8;
  localparam int FAB_HOLD = 4;

  logic                    either_rst_n;
  logic                    fab_rst_n;
  logic                    fab_fifo_sync_n;
  logic [FAB_HOLD-1:0]     fab_hold;
  logic                    fab_fifo_rst_n;
  logic [1:0]              fab_up;
  logic                    main_down;
  logic                    main_up;
  logic                    main_fifo_sync_n;
  logic [MAIN_HOLD-1:0]    main_hold;
  logic                    main_fifo_rst_n;

  logic                    cmd_push;
  logic [CMD_DEPTH_LOG2:0] cmd_free;
  logic                    cmd_accept;
  logic [15:0]             cmd_left;
  logic [15:0]             cmd_left_next;
  logic                    cmd_drop;
  logic                    cmd_drop_next;
  logic                    cmd_cut;

  logic                    rq_valid;
  logic [31:0]             rq_data;
  logic                    rq_take;
  logic                    slot_free;
  logic                    at_boundary;
  logic [15:0]             rpt_left;
  logic [15:0]             rpt_left_next;
  logic                    rpt_pad;
  logic                    rpt_padded;
  logic                    status_pending;
  logic                    status_body;
  logic [1:0]              status_flags;
  logic                    send_status_head;
  logic                    send_status_body;
  logic                    send_pad;
  logic                    send_fifo;
  logic                    send;
  logic [31:0]             send_word;

  // reset synchronizers
  assign either_rst_n = rst_port_n & fab_rst_port_n;

  ncs_reset_sync u_rst_fab (
    .clk       (fab_clk),
    .clear_n   (fab_rst_port_n),
    .test_mode (test_mode),
    .rst_n     (fab_rst_n)
  );

  ncs_reset_sync u_rst_fab_fifo (
    .clk       (fab_clk),
    .clear_n   (either_rst_n),
    .test_mode (test_mode),
    .rst_n     (fab_fifo_sync_n)
  );

  ncs_reset_sync u_rst_main_fifo (
    .clk       (clk),
    .clear_n   (either_rst_n),
    .test_mode (test_mode),
    .rst_n     (main_fifo_sync_n)
  );

  // FIFO side holds
  // Each side stays empty a few cycles after its reset releases, so the other
  // side's pointer has reached zero and come through the synchronizers first.
  always_ff @(posedge fab_clk) begin
    if (!fab_fifo_sync_n) begin
      fab_hold <= '0;
    end else begin
      fab_hold <= {fab_hold[FAB_HOLD-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!main_fifo_sync_n) begin
      main_hold <= '0;
    end else begin
      main_hold <= {main_hold[MAIN_HOLD-2:0], 1'b1};
    end
  end

  // test mode takes the FIFO resets straight from the ports
  assign fab_fifo_rst_n = fab_fifo_sync_n & (fab_hold[FAB_HOLD-1] | test_mode);
  assign main_fifo_rst_n = main_fifo_sync_n & (main_hold[MAIN_HOLD-1] | test_mode);
  assign fab_in_reset = !main_fifo_rst_n;

  // main domain reset as seen from the fabric
  // The two fabric synchronizers can release a cycle apart after a fabric reset,
  // so a main reset counts only once the fabric has run for two cycles.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_up <= '0;
      main_up <= 1'b0;
    end else begin
      fab_up <= {fab_up[0], 1'b1};
      main_up <= fab_fifo_sync_n;
    end
  end

  assign main_down = fab_up[1] & !fab_fifo_sync_n;

  // crossing FIFOs
  ncs_async_fifo #(
    .WIDTH      (32),
    .DEPTH_LOG2 (CMD_DEPTH_LOG2)
  ) u_cmd_fifo (
    .wr_clk   (fab_clk),
    .wr_rst_n (fab_fifo_rst_n),
    .wr_push  (cmd_push),
    .wr_data  (cmd_data),
    .wr_free  (cmd_free),
    .rd_clk   (clk),
    .rd_rst_n (main_fifo_rst_n),
    .rd_valid (cmd_avail),
    .rd_data  (cmd_word),
    .rd_take  (cmd_take)
  );

  ncs_async_fifo #(
    .WIDTH      (32),
    .DEPTH_LOG2 (RPT_DEPTH_LOG2)
  ) u_rpt_fifo (
    .wr_clk   (clk),
    .wr_rst_n (main_fifo_rst_n),
    .wr_push  (rpt_push),
    .wr_data  (rpt_word),
    .wr_free  (rpt_space),
    .rd_clk   (fab_clk),
    .rd_rst_n (fab_fifo_rst_n),
    .rd_valid (rq_valid),
    .rd_data  (rq_data),
    .rd_take  (rq_take)
  );

  // command framer
  assign cmd_accept = cmd_valid & cmd_ready;
  assign cmd_push = cmd_accept & !cmd_drop;

  always_comb begin
    cmd_left_next = cmd_left;
    if (cmd_accept) begin
      if (cmd_left == '0) begin
        cmd_left_next = cmd_data[15:0];
      end else begin
        cmd_left_next = cmd_left - 1'b1;
      end
    end
  end

  always_comb begin
    cmd_drop_next = cmd_drop;
    if (cmd_left_next == '0) begin
      cmd_drop_next = 1'b0;
    end else if (main_down) begin
      cmd_drop_next = 1'b1;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      cmd_left <= '0;
      cmd_drop <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      cmd_left <= cmd_left_next;
      cmd_drop <= cmd_drop_next;
      cmd_ready <= fab_fifo_rst_n && (cmd_drop_next || (cmd_free > {3'b000, cmd_push}));
    end
  end

  // report framer sources, status first at a packet boundary
  assign slot_free = !rpt_valid || rpt_ready;
  assign at_boundary = (rpt_left == '0);
  assign send_status_head = slot_free && at_boundary && status_pending && fab_fifo_rst_n;
  assign send_status_body = slot_free && !at_boundary && status_body;
  assign send_pad = slot_free && !at_boundary && !status_body && rpt_pad;
  assign send_fifo = slot_free && rq_valid && !status_body && !rpt_pad && !(at_boundary && status_pending);
  assign send = send_status_head || send_status_body || send_pad || send_fifo;
  assign rq_take = send_fifo;

  always_comb begin
    if (send_status_head) begin
      send_word = {RPT_STATUS, TAG_LINK, REPORT_STATUS_LENGTH};
    end else if (send_status_body) begin
      send_word = {28'd0, status_flags, 2'b10};
    end else if (send_pad) begin
      send_word = '0;
    end else begin
      send_word = rq_data;
    end
  end

  always_comb begin
    rpt_left_next = rpt_left;
    if (send_status_head) begin
      rpt_left_next = REPORT_STATUS_LENGTH;
    end else if (send && at_boundary) begin
      rpt_left_next = rq_data[15:0];
    end else if (send) begin
      rpt_left_next = rpt_left - 1'b1;
    end
  end

  // report framer
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      rpt_valid <= 1'b0;
      rpt_left <= '0;
      rpt_pad <= 1'b0;
      status_body <= 1'b0;
    end else begin
      if (send) begin
        rpt_valid <= 1'b1;
      end else if (rpt_ready) begin
        rpt_valid <= 1'b0;
      end
      rpt_left <= rpt_left_next;
      if (send_status_head) begin
        status_body <= 1'b1;
      end else if (send_status_body) begin
        status_body <= 1'b0;
      end
      if (rpt_left_next == '0) begin
        rpt_pad <= 1'b0;
      end else if (main_down && !(status_body || send_status_head)) begin
        rpt_pad <= 1'b1;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      rpt_data <= '0;
    end else if (send) begin
      rpt_data <= send_word;
    end
  end

  // link status
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      status_pending <= 1'b0;
      status_flags <= '0;
      rpt_padded <= 1'b0;
      cmd_cut <= 1'b0;
    end else begin
      // only a main reset that begins while the fabric runs is reported
      if (main_up && !fab_fifo_sync_n) begin
        status_pending <= 1'b1;
      end

      // The head waits for the FIFO reset to end, so it never meets the set
      // above. As an else the pair would leave an x in the equivalence reference.
      if (send_status_head) begin
        status_pending <= 1'b0;
        status_flags <= {cmd_cut, rpt_padded};
        rpt_padded <= 1'b0;
        cmd_cut <= 1'b0;
      end else begin
        if (main_down && rpt_left_next != '0 && !status_body) begin
          rpt_padded <= 1'b1;
        end
        if (main_down && cmd_left_next != '0) begin
          cmd_cut <= 1'b1;
        end
      end
    end
  end

endmodule
