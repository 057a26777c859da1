// ----------------------------------------------------------------------------
// power_window.sv  Ends a workload run at a power window's close
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module power_window;

  longint close_ns;

  initial begin
    if (!$value$plusargs("window_end_ns=%d", close_ns)) begin
      $fatal(1, "power_window: no +window_end_ns");
    end
    #(close_ns * 1ns);
    $display("WINDOW CLOSED %0d ns", close_ns);
    $finish;
  end

endmodule
