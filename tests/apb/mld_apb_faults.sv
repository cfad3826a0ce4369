module mld_apb_faults (mld_bench_if bus);
  import mld_model_pkg::*;

  string fault;

  // Each fault breaks one rule of the APB master once. It waits for the first
  // output beat, since the bench leaves the bus idle from there to the end of
  // the swath. Drives change on falling edges because Verilator makes a
  // nonblocking assignment in an initial block blocking, which would race the
  // assertions' sampling edge.
  initial begin
    if ($value$plusargs("apb_fault=%s", fault)) begin
      @(posedge bus.m_axis_tvalid);
      @(negedge bus.pclk);
      if (bus.psel || bus.penable) begin
        $display("apb fault %s: bus not idle", fault);
        $finish;
      end
      $display("apb fault %s at %0.3f ns", fault, $realtime);
      bus.paddr = address_id;
      bus.pwrite = 1'b0;
      case (fault)
        "setup_with_enable": begin
          bus.psel = 1'b1;
          bus.penable = 1'b1;
        end
        "setup_dropped": begin
          bus.psel = 1'b1;
          @(negedge bus.pclk);
          bus.psel = 1'b0;
        end
        "enable_without_select": begin
          bus.penable = 1'b1;
        end
        "access_held": begin
          bus.psel = 1'b1;
          @(negedge bus.pclk);
          bus.penable = 1'b1;
          @(negedge bus.pclk);
          while (!bus.pready)
            @(negedge bus.pclk);
          @(negedge bus.pclk);
        end
        "address_changed": begin
          // the first cycle of an access phase is a wait state, since the
          // responder answers through its request handshake (apb_no_stale_ready)
          bus.psel = 1'b1;
          @(negedge bus.pclk);
          bus.penable = 1'b1;
          @(negedge bus.pclk);
          bus.paddr = address_status;
        end
        default: begin
          $display("apb fault %s: unknown", fault);
          $finish;
        end
      endcase

      // end the transfer
      while (bus.psel && !bus.pready)
        @(negedge bus.pclk);
      @(negedge bus.pclk);
      bus.psel = 1'b0;
      bus.penable = 1'b0;
    end
  end
endmodule

bind mld_tb mld_apb_faults u_apb_faults (.bus(bus));
