`timescale 1ns/1ps

module regs_answer_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam real LEAD = 0.05;
  localparam real STEP = 0.25;
  localparam real SPAN = 35.0;
  localparam int SINGLE_CASES = int'(SPAN / STEP) + 1;
  localparam real SECOND_STEP = 0.5;
  localparam real SECOND_SPAN = 40.0;
  localparam int SECOND_CASES = int'(SECOND_SPAN / SECOND_STEP);
  localparam real FIRST_STARTS [0:1] = '{0.5, 8.0};
  localparam int CASES = SINGLE_CASES + 2 * SECOND_CASES;
  localparam int WATCHDOG = 100;
  localparam logic [11:0] ROOT_1 = 12'h104;
  localparam logic [31:0] PATTERN = 32'ha5a55a5a;

  // clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    #(PCLK_PERIOD / 10 - LEAD);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2);
    end
  end

  initial begin
    #(PCLK_PERIOD / 10);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  // resets
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  wire core_rst_n;
  wire apb_rst_n;
  wire reset = !core_rst_n;

  ptw_reset_sync u_core_reset (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  ptw_reset_sync u_apb_reset (
    .clk(pclk),
    .arst_n(presetn),
    .test_mode(1'b0),
    .rst_n_out(apb_rst_n)
  );

  // register unit
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  ptw_regs u_regs (
    .pclk(pclk),
    .presetn(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .reset(reset),
    .ctrl_enable(),
    .ctrl_arcache(),
    .ctrl_arprot(),
    .root_table(),
    .root_write(),
    .root_write_context(),
    .bist_start(),
    .core_idle(1'b1),
    .bist_busy(1'b0),
    .bist_done(1'b0),
    .bist_fail(9'd0),
    .core_in_reset(reset)
  );

  // results
  int errors = 0;
  int cases_run = 0;
  int changed_cases = 0;
  int error_ends = 0;
  int normal_ends = 0;
  int case_number = -1;
  bit reading = 1'b0;
  realtime access_edge = 0;
  realtime reset_start = 0;
  realtime second_start = 0;
  bit second_reset = 1'b0;
  event access_phase;

  // times in messages count from the first access-phase pclk edge
  function automatic string label();
    if (reading && second_reset)
      return $sformatf("case %0d, core resets at %0.2f ns and %0.2f ns", case_number, reset_start - access_edge,
        second_start - access_edge);
    else if (reading)
      return $sformatf("case %0d, core reset at %0.2f ns", case_number, reset_start - access_edge);
    else if (case_number < 0)
      return "ROOT[1] write before the sweep";
    else
      return $sformatf("ROOT[1] write after case %0d", case_number);
  endfunction

  // probe of the core's answer
  // the answer is sampled at every clk falling edge, so a change at the clk edge just ahead of the
  // capturing pclk edge is seen before apb_pready is
  bit answered = 1'b0;
  bit armed = 1'b0;
  bit changed = 1'b0;
  logic acknowledge_last = 1'b0;
  logic [32:0] answer;
  realtime answer_edge;

  always @(negedge clk) begin
    if (armed && {u_regs.core_error, u_regs.core_rdata} !== answer) begin
      $error("PROBE %s: core answer changed from %b/%h to %b/%h at %0.2f ns, after the acknowledge at %0.2f ns and before the access ended",
        label(), answer[32], answer[31:0], u_regs.core_error, u_regs.core_rdata,
        $realtime - CLK_PERIOD / 2 - access_edge, answer_edge - access_edge);
      errors++;
      changed = 1'b1;
      answer = {u_regs.core_error, u_regs.core_rdata};
    end

    if (!apb_psel) begin
      answered = 1'b0;
    end else if (!answered && u_regs.acknowledge === 1'b1 && acknowledge_last !== 1'b1) begin
      answered = 1'b1;
      armed = 1'b1;
      answer = {u_regs.core_error, u_regs.core_rdata};
      answer_edge = $realtime - CLK_PERIOD / 2;
    end

    if (apb_pready === 1'b1)
      armed = 1'b0;
    acknowledge_last = u_regs.acknowledge;
  end

  // end of run
  task automatic finish_run();
    $display("PROBE %0d of %0d cases run (%0d with one core reset, %0d with two), %0d with a changed core answer, %0d reads ended with pslverr, %0d normally, %0d errors",
      cases_run, CASES, SINGLE_CASES, 2 * SECOND_CASES, changed_cases, error_ends, normal_ends, errors);
    if (errors == 0 && cases_run == CASES)
      $display("PROBE PASS");
    else
      $display("PROBE FAIL");
    $finish;
  endtask

  // APB master
  task automatic apb_access(input logic write, input logic [31:0] data, output logic error, output logic [31:0] read_data);
    int cycles = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = ROOT_1;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    access_edge = $realtime;
    -> access_phase;
    do begin
      @(negedge pclk);
      cycles++;
      if (cycles > WATCHDOG) begin
        $error("PROBE %s: the access did not end within %0d pclk cycles", label(), WATCHDOG);
        errors++;
        finish_run();
      end
    end while (apb_pready !== 1'b1);
    error = apb_pslverr;
    read_data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // wait for the core-reset status to clear on both sides
  task automatic settle();
    int cycles = 0;
    while (core_rst_n !== 1'b1 || u_regs.reset_status !== 1'b0 || u_regs.core_reset_seen !== 1'b0
        || u_regs.core_reset_last !== 1'b0 || u_regs.after_reset !== 1'b0) begin
      if (cycles == WATCHDOG) begin
        $error("PROBE %s: the core-reset status did not clear within %0d pclk cycles", label(), WATCHDOG);
        errors++;
        finish_run();
      end
      @(negedge pclk);
      cycles++;
    end
    repeat (2) @(negedge pclk);
  endtask

  task automatic restore();
    logic error;
    logic [31:0] read_data;
    apb_access(1'b1, PATTERN, error, read_data);
    if (error !== 1'b0 || u_regs.root_table[63:32] !== PATTERN) begin
      $error("PROBE %s: the write ended with pslverr %b, ROOT[1] holds %h", label(), error, u_regs.root_table[63:32]);
      errors++;
      finish_run();
    end
  endtask

  // an answer with pslverr 0 that left the core before the reset started must end the access normally
  // (Loure-PTW interface, section Collisions, an APB access during a core reset)
  task automatic judge_read(input logic read_error, input logic [31:0] read_data);
    if (changed)
      changed_cases++;
    if (read_error === 1'b1 && read_data === 32'd0) begin
      error_ends++;
    end else if (read_error === 1'b0 && read_data === PATTERN) begin
      normal_ends++;
    end else begin
      $error("PROBE %s: read ended with pslverr %b and prdata %h", label(), read_error, read_data);
      errors++;
    end
    if (answered && answer[32] === 1'b0 && answer_edge < reset_start && read_error !== 1'b0) begin
      $error("PROBE %s: read answered at %0.2f ns, before the core reset, ended with pslverr %b", label(),
        answer_edge - access_edge, read_error);
      errors++;
    end
  endtask

  // sweep of the core reset's start over the read
  logic read_error;
  logic [31:0] read_data;
  realtime offset;

  initial begin
    #(PCLK_PERIOD / 50);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    settle();
    restore();

    for (int number = 0; number < SINGLE_CASES; number++) begin
      case_number = number;
      offset = number * STEP;
      changed = 1'b0;
      reading = 1'b1;

      fork
        apb_access(1'b0, 32'd0, read_error, read_data);
        begin
          @(access_phase);
          reset_start = access_edge + offset;
          #(offset);
          rst_n = 1'b0;
          #(2 * CLK_PERIOD);
          rst_n = 1'b1;
        end
      join

      judge_read(read_error, read_data);
      reading = 1'b0;

      settle();
      restore();
      cases_run++;
    end

    // a second core reset of 2 clk cycles while the first one's status is still on its way to the APB side
    // and back, with the request up; every access must still end
    second_reset = 1'b1;
    for (int first = 0; first < 2; first++) begin
      for (int number = 0; number < SECOND_CASES; number++) begin
        case_number = SINGLE_CASES + first * SECOND_CASES + number;
        offset = (number + 1) * SECOND_STEP;
        changed = 1'b0;
        reading = 1'b1;

        fork
          apb_access(1'b0, 32'd0, read_error, read_data);
          begin
            @(access_phase);
            reset_start = access_edge + FIRST_STARTS[first];
            second_start = reset_start + 2 * CLK_PERIOD + offset;
            #(FIRST_STARTS[first]);
            rst_n = 1'b0;
            #(2 * CLK_PERIOD);
            rst_n = 1'b1;
            #(offset);
            rst_n = 1'b0;
            #(2 * CLK_PERIOD);
            rst_n = 1'b1;
          end
        join

        judge_read(read_error, read_data);
        reading = 1'b0;

        settle();
        restore();
        cases_run++;
      end
    end

    finish_run();
  end

endmodule
