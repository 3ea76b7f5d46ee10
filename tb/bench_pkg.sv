package bench_pkg;

  localparam int KIND_REQUEST = 0;
  localparam int KIND_TRACKED = 1;
  localparam int KIND_LOST = 2;

  localparam int REASON_PIVOT = 0;
  localparam int REASON_WINDOW = 1;
  localparam int REASON_LIMIT = 2;
  localparam int REASON_LOAD = 3;

  localparam int STREAM_BEATS = 142;
  localparam int TEMPLATE_BEATS = 14;
  localparam int TEMPLATE_WORDS = 112;

  // slot and tag bits depend on timing and are checked apart from the model
  localparam logic [127:0] RECORD_MASK = ~(128'h0f04);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h010;
  localparam logic [11:0] ADDR_THRESH = 12'h014;
  localparam logic [11:0] ADDR_ITER_LIMIT = 12'h018;
  localparam logic [11:0] ADDR_SOLVE_CYCLES = 12'h01c;
  localparam logic [11:0] ADDR_ITER_COUNT = 12'h020;
  localparam logic [11:0] ADDR_STALL_MAX = 12'h024;

  localparam logic [31:0] BLOCK_ID = 32'h4b4c5401;
  localparam logic [31:0] THRESH_RESET = 32'h0000_0800;
  localparam logic [31:0] ITER_LIMIT_RESET = 32'd16;

  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_QUARANTINE = 1;
  localparam int STATUS_SLOT0 = 2;
  localparam int STATUS_SLOT1 = 3;
  localparam int STATUS_LOAD = 4;
  localparam int STATUS_BIST = 5;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1b7ac001;
  localparam int BIST_STATUS_BITS = 91;
  localparam int BIST_CYCLES = 2560;
  localparam int MACROS = 10;

  // a failure ends the run, so that the reason stays the last thing printed
  function automatic void fail(string reason);
    $display("%0.3f ns FAIL %s", $realtime, reason);
    $display("BENCH FAIL");
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns %s", $realtime, text);
  endfunction

  function automatic string describe_record(logic [127:0] record);
    int kind;
    kind = record[1:0];
    if (kind == KIND_REQUEST) begin
      return $sformatf("feature %0d request slot %0d level %0d tag %h origin %0d %0d",
                       record[31:16], record[2], record[5:3], record[11:8],
                       $signed(record[47:32]), $signed(record[63:48]));
    end
    return $sformatf("feature %0d %s slot %0d level %0d reason %0d px %h py %h iterations %0d gain %0d",
                     record[31:16], kind == KIND_TRACKED ? "tracked" : kind == KIND_LOST ? "lost" : "kind 3",
                     record[2], record[5:3], record[7:6], record[63:32], record[95:64],
                     record[103:96], record[119:104]);
  endfunction

endpackage
