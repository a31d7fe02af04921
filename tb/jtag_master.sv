// JTAG master for the testbench

module jtag_master (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  timeunit 1ns;
  timeprecision 1ps;

  // Times of the last Capture-DR and Update-DR, for cycle counts
  realtime capture_time;
  realtime update_time;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    capture_time = 0;
    update_time = 0;
  end

  // Drive TMS and TDI after the falling edge, sample TDO at the rising edge
  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic move(input bit tms_value);
    bit unused;
    step(tms_value, 1'b0, unused);
  endtask

  // Go to Test-Logic-Reset by TMS, then to Run-Test/Idle
  task automatic reset_by_tms();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // Leave Test-Logic-Reset for Run-Test/Idle
  task automatic idle();
    move(1'b0);
  endtask

  // Leave Shift through Exit1, Pause and Exit2, and return to Shift
  task automatic pause_shift();
    move(1'b0);
    move(1'b0);
    move(1'b1);
    move(1'b0);
  endtask

  // Go from Run-Test/Idle through Capture and Exit1 straight to Update and back, with no shift
  task automatic capture_update(input bit instruction);

    // Select-DR, and Select-IR for an instruction
    move(1'b1);
    if (instruction) begin
      move(1'b1);
    end

    // Capture, Exit1, Update, Run-Test/Idle
    move(1'b0);
    move(1'b1);
    move(1'b1);
    move(1'b0);
  endtask

  // Shift an instruction from Run-Test/Idle back to Run-Test/Idle, pausing after pause_after bits when not 0
  task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured, input int pause_after = 0);
    bit bit_out;

    // Select-DR, Select-IR, Capture-IR, Shift-IR
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);

    // Shift four bits, leaving on the last
    for (int i = 0; i < 4; i++) begin
      step(i == 3 || i + 1 == pause_after, instruction[i], bit_out);
      captured[i] = bit_out;
      if (i + 1 == pause_after && i != 3) begin
        pause_shift();
      end
    end

    // Update-IR, Run-Test/Idle
    move(1'b1);
    move(1'b0);
  endtask

  // Shift length bits of a data register from Run-Test/Idle back to Run-Test/Idle, pausing after pause_after bits
  task automatic scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out,
                         input int pause_after = 0);
    bit bit_out;

    // Select-DR, Capture-DR
    move(1'b1);
    move(1'b0);

    // Capture takes place on the edge that leaves Capture-DR
    @(negedge tck);
    tms = 1'b0;
    tdi = 1'b0;
    @(posedge tck);
    capture_time = $realtime;

    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1 || i + 1 == pause_after, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i + 1 == pause_after && i != length - 1) begin
        pause_shift();
      end
    end

    // Update-DR loads on the falling edge
    move(1'b1);
    @(negedge tck);
    update_time = $realtime;
    tms = 1'b0;
    @(posedge tck);
  endtask

endmodule
