`timescale 1ns/1ps

package natore_stimulus_pkg;

  import natore_model_pkg::*;

  // one frame for the packet receive bus
  class rx_item;
    byte_queue_t data;
    bit error_flag;
    bit no_eop;
    bit no_sop;
    int gap[int];
    bit bad_parity[int];
    int idle_before;
    realtime due;
    string label;
    realtime first_time;
    realtime last_time;

    function new(byte_queue_t frame, realtime due_time);
      data = frame;
      error_flag = 0;
      no_eop = 0;
      no_sop = 0;
      idle_before = 0;
      due = due_time;
      label = "";
      first_time = 0;
      last_time = 0;
    endfunction
  endclass

endpackage
