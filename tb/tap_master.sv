module tap_master (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  input  logic tdo_en
);

  import bench_pkg::*;

  localparam int TEST_LOGIC_RESET = 0;
  localparam int RUN_TEST_IDLE = 1;
  localparam int SELECT_DR = 2;
  localparam int CAPTURE_DR = 3;
  localparam int SHIFT_DR = 4;
  localparam int EXIT1_DR = 5;
  localparam int PAUSE_DR = 6;
  localparam int EXIT2_DR = 7;
  localparam int UPDATE_DR = 8;
  localparam int SELECT_IR = 9;
  localparam int CAPTURE_IR = 10;
  localparam int SHIFT_IR = 11;
  localparam int EXIT1_IR = 12;
  localparam int PAUSE_IR = 13;
  localparam int EXIT2_IR = 14;
  localparam int UPDATE_IR = 15;

  int      state = TEST_LOGIC_RESET;
  bit      aborted = 1'b0;
  bit      started = 1'b0;
  bit      busy = 1'b0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic int next_state(int current, bit select);
    case (current)
      TEST_LOGIC_RESET: return select ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return select ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return select ? UPDATE_IR : SHIFT_IR;
      default:          return select ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // TRST acts at once, so the driver parks TMS high until the sequence is taken up again
  always @(negedge trst_n) begin
    state = TEST_LOGIC_RESET;
    aborted = 1'b1;
    tms = 1'b1;
  end

  always @(posedge tck) begin
    if (!trst_n) begin
      state = TEST_LOGIC_RESET;
      if (started && tdo_en !== 1'b0) begin
        fail("tdo_en is not low during TRST");
      end
    end else begin
      if (started) begin
        if ($isunknown(tdo_en)) begin
          fail("tdo_en is unknown");
        end
        if (tdo_en !== (state == SHIFT_DR || state == SHIFT_IR)) begin
          fail($sformatf("tdo_en is %b in TAP state %0d", tdo_en, state));
        end
        if (tdo_en && $isunknown(tdo)) begin
          fail("tdo is unknown in a shift state");
        end
      end
      state = next_state(state, tms);
    end
  end

  always @(tdo_en) begin
    if (started && trst_n && tck !== 1'b0) begin
      fail("tdo_en changed while tck is high");
    end
  end

  always @(tdo) begin
    if (started && trst_n && tdo_en && tck !== 1'b0) begin
      fail("tdo changed while tck is high");
    end
  end

  // every TCK sequence runs in the one process below, so that callers stay small
  localparam int OP_STEPS = 0;
  localparam int OP_INSTRUCTION = 1;
  localparam int OP_DATA = 2;
  localparam int OP_IDCODE = 3;
  localparam int OP_AFTER_RESET = 4;
  localparam int OP_TEST_LOGIC_RESET = 5;

  bit           call = 1'b0;
  bit           called_done = 1'b0;
  int           call_op = OP_STEPS;
  int           call_length = 0;
  logic [127:0] call_data = '0;
  logic [127:0] call_result = '0;
  string        call_what = "";

  task automatic run_steps(input int count, input logic [255:0] select, input logic [255:0] data,
                           output logic [255:0] values);
    values = '0;
    for (int i = 0; i < count; i++) begin
      if (aborted) begin
        break;
      end
      @(negedge tck);
      if (aborted) begin
        break;
      end
      tms = select[i];
      tdi = data[i];
      @(posedge tck);
      values[i] = tdo;
    end
  endtask

  initial begin
    logic [255:0] select;
    logic [255:0] values;
    forever begin
      wait (call);
      call_result = '0;
      case (call_op)
        OP_INSTRUCTION: begin
          // Select-DR, Select-IR, Capture-IR, Shift-IR, four bits, Update-IR, Run-Test/Idle
          run_steps(10, 256'b0110000011, {248'b0, call_data[3:0], 4'b0}, values);
          call_result[3:0] = values[7:4];
          if (!aborted && values[7:4] !== 4'b0001) begin
            fail($sformatf("instruction register captured %b, expected 0001", values[7:4]));
          end
        end
        OP_DATA, OP_IDCODE: begin
          if (call_op == OP_IDCODE) begin
            call_length = 40;
            call_data = {120'b0, 8'ha5};
          end
          select = '0;
          select[0] = 1'b1;
          select[call_length + 2] = 1'b1;
          select[call_length + 3] = 1'b1;
          run_steps(call_length + 5, select, {125'b0, call_data, 3'b0}, values);
          call_result = values[3 +: 128] & ~({128{1'b1}} << call_length);
          if (call_op == OP_IDCODE && !aborted && (call_result[31:0] !== IDCODE || call_result[39:32] !== 8'ha5)) begin
            fail($sformatf("%s: IDCODE scan gave %h then %h, expected %h then a5", call_what, call_result[31:0],
                           call_result[39:32], IDCODE));
          end
        end
        OP_AFTER_RESET: begin
          // TMS stays high through the reset synchronizer
          while (!trst_n) begin
            @(negedge tck);
          end
          aborted = 1'b0;
          run_steps(5, 256'h1f, '0, values);
          started = 1'b1;
          run_steps(1, '0, '0, values);
        end
        OP_TEST_LOGIC_RESET: begin
          run_steps(6, 256'h1f, '0, values);
        end
        default: begin
        end
      endcase
      called_done = 1'b1;
      wait (!call);
      called_done = 1'b0;
    end
  end

  task automatic request(input int op, input int length, input logic [127:0] data, input string what,
                         output logic [127:0] result);
    while (busy) begin
      wait (!busy);
    end
    busy = 1'b1;
    call_op = op;
    call_length = length;
    call_data = data;
    call_what = what;
    call = 1'b1;
    wait (called_done);
    result = call_result;
    call = 1'b0;
    wait (!called_done);
    busy = 1'b0;
  endtask

  task automatic after_reset();
    logic [127:0] result;
    request(OP_AFTER_RESET, 0, '0, "", result);
  endtask

  task automatic test_logic_reset();
    logic [127:0] result;
    request(OP_TEST_LOGIC_RESET, 0, '0, "", result);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic load_instruction(input logic [3:0] code);
    logic [127:0] result;
    request(OP_INSTRUCTION, 4, {124'b0, code}, "", result);
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [127:0] result;
    request(OP_INSTRUCTION, 4, {124'b0, code}, "", result);
    captured = result[3:0];
  endtask

  task automatic shift_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    request(OP_DATA, length, data_in, "", data_out);
  endtask

  task automatic read_idcode(input string what);
    logic [127:0] result;
    request(OP_IDCODE, 40, '0, what, result);
  endtask

endmodule
