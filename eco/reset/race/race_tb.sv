// Resets asserted just before a clock edge, in a netlist with one late register input
`timescale 1ns/1ps

module race_tb;

  localparam real CLK_PERIOD = 0.889;
  localparam real FAB_PERIOD = 2.0;
  localparam real INPUT_DELAY = 0.1;
  localparam int MAX_FAILURES = 20;

  // Extra delay on the named register's input, and the reset's lead on the
  // edge in ps. The sweep runs once without the delay, as a reference.
  localparam real LATE = 0.020;
  localparam int LEADS[5] = '{5, 10, 15, 30, 60};

  // A fabric reset meets the read-back at this many consecutive clk edges,
  // so that the sequencer is seen in several of its read-back states.
  localparam int READBACK_TRIES = 4;

  // A main reset meets the SAMPLES packet at the edge that loads one of these
  // words (the header is word 0): the first two body words, at which the
  // counter is even and odd, the middle and the last word, and the header of
  // a STATUS answer queued behind the packet.
  localparam int SAMPLES_LENGTH = 2048;
  localparam int REPORT_CUTS[5] = '{1, 2, 1024, SAMPLES_LENGTH, SAMPLES_LENGTH + 1};

  localparam logic [31:0] CMD_STATUS = 32'h0400_0000;
  localparam logic [31:0] CMD_READ = 32'h0300_0001;
  localparam logic [15:0] RPT_STATUS_SEQUENCER = 16'h8300;
  localparam logic [15:0] RPT_STATUS_LINK = 16'h8301;
  localparam logic [7:0] RPT_SAMPLES = 8'h82;
  localparam logic [31:0] LINK_MAIN_RESET = 32'h0000_0002;
  localparam logic [31:0] STATUS_LINK_HEADER = {RPT_STATUS_LINK, 16'd1};
  localparam logic [31:0] STATUS_SEQUENCER_HEADER = {RPT_STATUS_SEQUENCER, 16'd1};

  // CONFIG of two passes and a threshold
  localparam logic [31:0] CMD_CONFIG = 32'h0100_0002;
  localparam logic [31:0] CONFIG_BODY[2] = '{32'd1, 32'd50000};

  // Ports
  logic clk = 1'b0;
  logic fab_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic smp_ready;
  logic cmd_valid = 1'b0;
  logic [31:0] cmd_data = '0;
  logic cmd_ready;
  logic rpt_valid;
  logic [31:0] rpt_data;
  logic rpt_ready = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ncs dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_ready(smp_ready),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "";
  int failures = 0;
  int tries = 0;

  function automatic void finish_run();
    $display("INFO %s: %0d tries, %0.1f us simulated", test_name, tries, $realtime / 1000.0);
    if (failures == 0)
      $display("RACE PASS");
    else
      $error("RACE FAIL %s: %0d failures", test_name, failures);
    $finish;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("RACE FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= MAX_FAILURES)
      finish_run();
  endfunction

  // Clocks, with fixed phases so that an edge is known ahead
  initial begin : main_clock
    forever begin
      #(CLK_PERIOD / 2.0) clk = 1'b1;
      #(CLK_PERIOD / 2.0) clk = 1'b0;
    end
  end

  initial begin : fabric_clock
    #0.37;
    forever begin
      #(FAB_PERIOD / 2.0) fab_clk = 1'b1;
      #(FAB_PERIOD / 2.0) fab_clk = 1'b0;
    end
  end

  // Report monitor. A fabric reset cuts the packet in progress.
  logic [31:0] packet[$];
  int link_statuses = 0;
  int sequencer_statuses = 0;
  int samples_headers = 0;
  int other_packets = 0;
  int words_taken = 0;
  logic [31:0] last_link_body = '0;

  // Every word taken since a try began, unparsed
  logic [31:0] stream[$];

  always @(posedge fab_clk) begin : report_side
    if (!fab_rst_n) begin
      packet.delete();
    end else if (rpt_valid === 1'b1) begin
      words_taken++;
      stream.push_back(rpt_data);
      packet.push_back(rpt_data);
      if (packet.size() == 1 && rpt_data[31:24] == RPT_SAMPLES)
        samples_headers++;
      if (packet.size() == int'(packet[0][15:0]) + 1) begin
        if (packet[0][31:16] == RPT_STATUS_LINK) begin
          link_statuses++;
          last_link_body = packet[1];
        end else if (packet[0][31:16] == RPT_STATUS_SEQUENCER) begin
          sequencer_statuses++;
        end else if (packet[0][31:24] != RPT_SAMPLES) begin
          other_packets++;
        end
        packet.delete();
      end
    end
  end

  // Command driver: one word, held until taken
  task automatic command(logic [31:0] word, real limit_us);
    @(posedge fab_clk);
    #(INPUT_DELAY);
    cmd_valid = 1'b1;
    cmd_data = word;
    hold_command(limit_us);
  endtask

  task automatic hold_command(real limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    do
      @(posedge fab_clk);
    while (cmd_ready !== 1'b1 && $realtime < deadline);
    if (cmd_ready !== 1'b1)
      fail($sformatf("command %08h not taken in %0.1f us", cmd_data, limit_us));
    #(INPUT_DELAY);
    cmd_valid = 1'b0;
    cmd_data = '0;
  endtask

  task automatic wait_sequencer_status(int count, real limit_us, output bit seen);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (sequencer_statuses < count && $realtime < deadline)
      @(posedge fab_clk);
    seen = sequencer_statuses >= count;
  endtask

  // Report words of a try, and any extra ones that follow
  task automatic wait_stream(int words, real limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (stream.size() < words && $realtime < deadline)
      @(posedge fab_clk);
    repeat (100) @(posedge fab_clk);
  endtask

  // Index of the word that the framer loads next, past the one on the port
  function automatic int next_report_word();
    return stream.size() + (rpt_valid === 1'b1 ? 1 : 0);
  endfunction

  function automatic string stream_words(int first, int count);
    string text = "";
    for (int i = first; i < first + count && i < stream.size(); i++)
      text = {text, $sformatf(" %08h", stream[i])};
    return text == "" ? " nothing" : text;
  endfunction

  // The stream of a try holds exactly the cut SAMPLES packet at its declared
  // length (when there is one), one link STATUS and the answer to STATUS
  function automatic bit stream_framed(string step, bit with_samples);
    int at = 0;
    string seen = "";
    if (with_samples) begin
      if (stream.size() == 0 || stream[0][31:24] !== RPT_SAMPLES || $isunknown(stream[0][15:0])) begin
        fail({step, ": the stream begins with", stream_words(0, 1), ", not a SAMPLES header"});
        return 1'b0;
      end
      at = int'(stream[0][15:0]) + 1;
      seen = $sformatf("SAMPLES of %0d words, ", at - 1);
    end

    if (stream.size() < at + 2 || stream[at] !== STATUS_LINK_HEADER || stream[at + 1][1] !== 1'b1) begin
      fail({step, ": ", seen, "then", stream_words(at, 6), " where the link STATUS belongs"});
      return 1'b0;
    end
    seen = {seen, $sformatf("link STATUS %08h", stream[at + 1])};
    at += 2;

    if (stream.size() < at + 2 || stream[at] !== STATUS_SEQUENCER_HEADER || $isunknown(stream[at + 1])
        || stream[at + 1][0] !== 1'b0) begin
      fail({step, ": ", seen, ", then", stream_words(at, 6), " where the answer to STATUS belongs"});
      return 1'b0;
    end
    at += 2;

    if (stream.size() != at) begin
      fail({step, ": ", seen, " and the answer, then", stream_words(at, 6)});
      return 1'b0;
    end
    $display("INFO %s: %s, STATUS answered", step, seen);
    return 1'b1;
  endfunction

  // Both resets together, long, then released fabric first
  task automatic full_reset();
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (30) @(posedge clk);
    @(posedge fab_clk);
    #(INPUT_DELAY);
    fab_rst_n = 1'b1;
    @(posedge clk);
    #(INPUT_DELAY);
    rst_n = 1'b1;
    repeat (40) @(posedge fab_clk);
    packet.delete();
  endtask

  // A main reset alone that asserts just before a fab_clk edge is followed by
  // one link STATUS packet
  task automatic main_reset_status();
    bit seen;
    foreach (LEADS[n]) begin
      for (int pass = 0; pass < 2; pass++) begin
        int links;
        string step;
        dut.status_late.delay = pass == 0 ? 0.0 : LATE;
        step = $sformatf("main reset %0d ps before a fab_clk edge, status_pending input %0d ps late",
                         LEADS[n], pass == 0 ? 0 : $rtoi(LATE * 1000.0 + 0.5));
        tries++;
        links = link_statuses;

        @(posedge fab_clk);
        #(FAB_PERIOD - LEADS[n] / 1000.0);
        rst_n = 1'b0;
        repeat (20) @(posedge clk);
        #(INPUT_DELAY);
        rst_n = 1'b1;
        repeat (200) @(posedge fab_clk);

        // The sequencer answers in any case, after the link STATUS if one comes
        command(CMD_STATUS, 2.0);
        wait_sequencer_status(sequencer_statuses + 1, 2.0, seen);
        if (!seen)
          fail({step, ": no answer to STATUS"});
        if (link_statuses - links == 1 && last_link_body === LINK_MAIN_RESET) begin
          $display("INFO %s: link STATUS %08h", step, last_link_body);
        end else if (link_statuses == links) begin
          fail({step, ": no link STATUS"});
        end else begin
          fail($sformatf("%s: %0d link STATUS packets, the last %08h", step, link_statuses - links,
                         last_link_body));
        end
      end
    end
  endtask

  // A fabric reset alone that asserts just before a clk edge in a read-back
  // leaves the sequencer idle, so that it answers STATUS
  task automatic fab_reset_readback();
    bit seen;
    foreach (LEADS[n]) begin
      for (int pass = 0; pass < 2; pass++) begin
        for (int shift = 0; shift < READBACK_TRIES; shift++) begin
          int headers;
          int others;
          int statuses;
          int words;
          string step;
          dut.state_late.delay = pass == 0 ? 0.0 : LATE;
          step = $sformatf("fabric reset %0d ps before a clk edge (shift %0d), u_seq.state[2] input %0d ps late",
                           LEADS[n], shift, pass == 0 ? 0 : $rtoi(LATE * 1000.0 + 0.5));
          tries++;

          // READ of set 1, and the reset 3 us into its SAMPLES packet
          headers = samples_headers;
          command(CMD_READ, 2.0);
          command(32'd1, 2.0);
          repeat (1000)
            if (samples_headers == headers)
              @(posedge fab_clk);
          if (samples_headers == headers) begin
            fail({step, ": no SAMPLES packet"});
            finish_run();
          end
          #3000.0;
          repeat (shift) @(posedge clk);
          @(posedge clk);
          #(CLK_PERIOD - LEADS[n] / 1000.0);
          fab_rst_n = 1'b0;
          repeat (10) @(posedge fab_clk);
          #(INPUT_DELAY);
          fab_rst_n = 1'b1;
          repeat (40) @(posedge fab_clk);
          $display("INFO %s: sequencer state %0d after the reset", step, dut.\u_seq.state );

          // Nothing but the answer may follow.
          headers = samples_headers;
          others = other_packets;
          statuses = sequencer_statuses;
          words = words_taken;
          command(CMD_STATUS, 2.0);
          wait_sequencer_status(statuses + 1, 5.0, seen);
          if (!seen) begin
            fail($sformatf("%s: no answer to STATUS, %0d report words after the reset", step,
                           words_taken - words));
            full_reset();
          end else if (samples_headers != headers || other_packets != others) begin
            fail({step, ": packets other than the answer after the reset"});
            full_reset();
          end else begin
            $display("INFO %s: STATUS answered", step);
          end
        end
      end
    end
  endtask

  // A main reset alone that asserts just before a fab_clk edge at which a
  // SAMPLES word is loaded leaves the report stream framed
  task automatic main_reset_report();
    foreach (LEADS[n]) begin
      for (int pass = 0; pass < 2; pass++) begin
        foreach (REPORT_CUTS[cut]) begin
          realtime deadline;
          string step;
          dut.report_late.delay = pass == 0 ? 0.0 : LATE;
          step = $sformatf("main reset %0d ps before the fab_clk edge that loads report word %0d, rpt_left[0] input %0d ps late",
                           LEADS[n], REPORT_CUTS[cut], pass == 0 ? 0 : $rtoi(LATE * 1000.0 + 0.5));
          tries++;

          // READ of set 1 with a STATUS behind it
          stream.delete();
          command(CMD_READ, 2.0);
          command(32'd1, 2.0);
          command(CMD_STATUS, 2.0);

          // Wait for an edge that loads the cut word. The stream has gaps
          // where the report FIFO runs empty, and the port does not show them
          // ahead, so the FIFO's output valid is read inside the netlist.
          deadline = $realtime + 10_000.0;
          while (!(next_report_word() == REPORT_CUTS[cut] && dut.\u_link.rq_valid === 1'b1)
                 && $realtime < deadline) begin
            @(posedge fab_clk);
            #(INPUT_DELAY);
          end
          if (next_report_word() != REPORT_CUTS[cut] || dut.\u_link.rq_valid !== 1'b1) begin
            fail({step, ": report word never loaded"});
            full_reset();
            continue;
          end

          #(FAB_PERIOD - INPUT_DELAY - LEADS[n] / 1000.0);
          rst_n = 1'b0;
          repeat (20) @(posedge clk);
          #(INPUT_DELAY);
          rst_n = 1'b1;
          repeat (40) @(posedge fab_clk);

          command(CMD_STATUS, 2.0);
          wait_stream(SAMPLES_LENGTH + 5, 10.0);
          if (!stream_framed(step, 1'b1))
            full_reset();
        end
      end
    end
  endtask

  // A main reset alone that asserts just before a fab_clk edge at which a
  // CONFIG body word is offered leaves the command link framed
  task automatic main_reset_command();
    foreach (LEADS[n]) begin
      for (int pass = 0; pass < 2; pass++) begin
        foreach (CONFIG_BODY[cut]) begin
          realtime deadline;
          string step;
          dut.command_late.delay = pass == 0 ? 0.0 : LATE;
          step = $sformatf("main reset %0d ps before the fab_clk edge that takes CONFIG word %0d, cmd_left[0] input %0d ps late",
                           LEADS[n], cut + 1, pass == 0 ? 0 : $rtoi(LATE * 1000.0 + 0.5));
          tries++;

          stream.delete();
          command(CMD_CONFIG, 2.0);
          for (int word = 0; word < cut; word++)
            command(CONFIG_BODY[word], 2.0);

          // Offer the cut word and wait for ready, which then holds to the edge.
          deadline = $realtime + 2000.0;
          @(posedge fab_clk);
          #(INPUT_DELAY);
          cmd_valid = 1'b1;
          cmd_data = CONFIG_BODY[cut];
          while (cmd_ready !== 1'b1 && $realtime < deadline) begin
            @(posedge fab_clk);
            #(INPUT_DELAY);
          end
          if (cmd_ready !== 1'b1) begin
            fail({step, ": CONFIG word never ready"});
            full_reset();
            continue;
          end

          // The host holds the word through the reset until it is taken, and
          // then sends the rest of the packet.
          #(FAB_PERIOD - INPUT_DELAY - LEADS[n] / 1000.0);
          rst_n = 1'b0;
          fork
            begin
              repeat (20) @(posedge clk);
              #(INPUT_DELAY);
              rst_n = 1'b1;
            end
            begin
              hold_command(2.0);
              for (int word = cut + 1; word < $size(CONFIG_BODY); word++)
                command(CONFIG_BODY[word], 2.0);
            end
          join
          repeat (40) @(posedge fab_clk);

          command(CMD_STATUS, 2.0);
          wait_stream(4, 2.0);
          if (!stream_framed(step, 1'b0))
            full_reset();
        end
      end
    end
  endtask

  initial begin : watchdog
    #3_000_000.0;
    fail("watchdog: the run exceeded 3 ms");
    finish_run();
  end

  initial begin : run_control
    void'($value$plusargs("test=%s", test_name));
    $display("INFO test %s", test_name);
    full_reset();
    case (test_name)
      "main_status": main_reset_status();
      "fab_readback": fab_reset_readback();
      "main_report": main_reset_report();
      "main_command": main_reset_command();
      default: fail({"unknown test '", test_name, "'"});
    endcase
    finish_run();
  end

endmodule
