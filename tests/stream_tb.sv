`timescale 1ns / 1ps

module stream_tb;

  localparam int OP_BEATS_MAX = 12288;
  localparam int RESULT_BEATS_MAX = 8192;
  localparam int INFO_WORDS_MAX = 1024;
  localparam int ERRORS_SHOWN = 40;
  localparam int PROGRESS_LIMIT = 20000;      // cycles without a handshake
  localparam int SNAPSHOT_WAIT = 30;          // apb_clk cycles for the register copies to settle
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_DRIVE_NS = 1.0;

  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SEGMENTS = 12'h00C;
  localparam logic [11:0] ADDR_DROPPED = 12'h010;
  localparam logic [11:0] ADDR_LAST_LENGTH = 12'h014;

  // CLOCKS AND RESETS
  real clk_period_ns = 0.952;
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.217;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  // DESIGN
  logic         op_tvalid = 1'b0;
  logic         op_tready;
  logic [511:0] op_tdata = '0;
  logic [16:0]  op_tuser = '0;
  logic         op_tlast = 1'b0;
  logic         res_tvalid;
  logic         res_tready = 1'b0;
  logic [255:0] res_tdata;
  logic         res_tuser;
  logic         res_tlast;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [19:0]  scan_out;

  capella_ssd dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .op_tvalid   (op_tvalid),
    .op_tready   (op_tready),
    .op_tdata    (op_tdata),
    .op_tuser    (op_tuser),
    .op_tlast    (op_tlast),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tdata   (res_tdata),
    .res_tuser   (res_tuser),
    .res_tlast   (res_tlast),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (1'b0),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  // VECTORS
  // The files of a run of the top-level testbench. This bench takes runs of
  // one chunk that starts after reset, and reads the registers once at its end.
  logic [531:0] op_memory [OP_BEATS_MAX];
  logic [259:0] result_memory [RESULT_BEATS_MAX];
  logic [31:0]  info [INFO_WORDS_MAX];

  string test_name = "headroom";
  int op_total;
  int result_total;
  int segment_total;
  int chunk_total;

  function automatic int chunk_field(int field);
    return int'(info[8 + 4 * segment_total + field]);
  endfunction

  // ERRORS AND WATCHDOG
  int errors = 0;
  int mismatches = 0;
  longint cycle = 0;
  longint last_progress = 0;
  longint cycle_limit = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  task automatic finish_run();
    $display("run %s: %0d cycles, %0d result mismatches", test_name, cycle, mismatches);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in run %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (cycle_limit != 0 && cycle > cycle_limit) begin
      fail($sformatf("watchdog: run took more than %0d cycles", cycle_limit));
      finish_run();
    end
    if (cycle - last_progress > PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: no handshake for %0d cycles (operand %0d of %0d, result %0d of %0d)",
                     PROGRESS_LIMIT, op_index, op_total, result_index, result_total));
      finish_run();
    end
  end

  // OPERAND SOURCE
  int op_index = 0;
  bit source_enable = 1'b0;

  always @(posedge clk) begin
    if (op_tvalid && op_tready) begin
      op_index++;
      last_progress = cycle;
    end
    if (!op_tvalid || op_tready) begin
      if (source_enable && op_index < op_total) begin
        op_tvalid <= 1'b1;
        op_tdata <= op_memory[op_index][511:0];
        op_tuser <= op_memory[op_index][528:512];
        op_tlast <= op_memory[op_index][529];
      end else begin
        op_tvalid <= 1'b0;
      end
    end
  end

  // RESULT SINK AND CHECKER
  int result_index = 0;

  always @(posedge clk) begin
    logic [259:0] expected;
    if (res_tvalid && res_tready) begin
      last_progress = cycle;
      if (result_index >= result_total) begin
        fail($sformatf("unexpected result beat %0d", result_index));
      end else begin
        expected = result_memory[result_index];
        if (res_tuser !== expected[256] || res_tlast !== expected[257])
          fail($sformatf("result beat %0d: tuser/tlast expected %0b/%0b got %0b/%0b", result_index,
                         expected[256], expected[257], res_tuser, res_tlast));
        for (int element = 0; element < 16; element++) begin
          if (res_tdata[16 * element +: 16] !== expected[16 * element +: 16]) begin
            mismatches++;
            fail($sformatf("result row %0d element %0d expected %04h got %04h", result_index / 4,
                           16 * (result_index % 4) + element, expected[16 * element +: 16],
                           res_tdata[16 * element +: 16]));
          end
        end
      end
      result_index++;
    end
  end

  // APB READS
  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    int waits = 0;
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (!apb_pready && waits < 100);
    if (!apb_pready || apb_pslverr)
      fail($sformatf("APB read of %03h: pready %b pslverr %b", address, apb_pready, apb_pslverr));
    value = apb_prdata;
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input int expected, input string name);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  // MAIN SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test_name));
    $readmemh($sformatf("tests/cases/%s.ops.hex", test_name), op_memory);
    $readmemh($sformatf("tests/cases/%s.res.hex", test_name), result_memory);
    $readmemh($sformatf("tests/cases/%s.info.hex", test_name), info);
    op_total = int'(info[0]);
    result_total = int'(info[1]);
    segment_total = int'(info[2]);
    chunk_total = int'(info[3]);
    cycle_limit = 40 * result_total + 20000;
    $display("run %s: %0d operand beats, %0d result beats, %0d segments, clk %0.3f ns",
             test_name, op_total, result_total, segment_total, clk_period_ns);
    if (op_total == 0 || op_total > OP_BEATS_MAX || result_total > RESULT_BEATS_MAX || chunk_total != 1) begin
      fail($sformatf("test %s has no vectors, too many, or more than one chunk", test_name));
      finish_run();
    end

    repeat (20) @(posedge clk);
    @(posedge apb_clk);
    #(APB_PERIOD_NS / 4.0);
    apb_rst_n = 1'b1;
    @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    res_tready = 1'b1;
    source_enable = 1'b1;

    while (result_index < result_total)
      @(posedge clk);

    // nothing more may come out, and the registers must match the framing
    repeat (300) @(posedge clk);
    if (result_index != result_total)
      fail($sformatf("%0d of %0d result beats received", result_index, result_total));
    repeat (SNAPSHOT_WAIT) @(posedge apb_clk);
    expect_register(ADDR_STATUS, chunk_field(3), "STATUS");
    expect_register(ADDR_DROPPED, chunk_field(4), "DROPPED");
    expect_register(ADDR_LAST_LENGTH, chunk_field(5), "LAST_LENGTH");
    expect_register(ADDR_SEGMENTS, chunk_field(6), "SEGMENTS");
    finish_run();
  end

endmodule
