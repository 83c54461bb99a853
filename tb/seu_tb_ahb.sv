// AHB-Lite master for the register port, one transfer at a time
`timescale 1ns/1ps
package seu_tb_ahb_pkg;

  import seu_tb_pkg::*;

  typedef struct packed {
    logic        sel;
    logic [11:0] addr;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
  } ahb_drive_t;

  class seu_tb_ahb_request;
    logic        sel;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    bit          done;
    bit          dropped;
    int          wait_cycles;
  endclass

  class seu_tb_ahb;
    ahb_drive_t         drive;
    seu_tb_ahb_request  queue[$];
    seu_tb_ahb_request  data_phase;
    seu_tb_ahb_request  addr_phase;
    bit                 error_first;

    function void flush();
      drive = '0;
      if (data_phase != null) begin
        data_phase.dropped = 1'b1;
        data_phase.done = 1'b1;
      end
      if (addr_phase != null) begin
        addr_phase.dropped = 1'b1;
        addr_phase.done = 1'b1;
      end
      data_phase = null;
      addr_phase = null;
      error_first = 1'b0;
    endfunction

    function seu_tb_ahb_request request(logic write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size,
                                        logic sel, logic [1:0] trans);
      seu_tb_ahb_request r;
      r = new();
      r.write = write;
      r.addr = addr;
      r.wdata = wdata;
      r.size = size;
      r.sel = sel;
      r.trans = trans;
      queue.push_back(r);
      return r;
    endfunction

    // One ahb_hclk edge; hready is the bus ready that every slave sees
    // hresetn_prev is the reset as the slave saw it at the last edge, hresetn as it sees it now
    function void step(logic hresetn_prev, logic hresetn, logic hreadyout, logic hresp, logic [31:0] hrdata);
      if (hresetn_prev !== 1'b1) begin
        flush();
        if (hresetn !== 1'b1) begin
          return;
        end
        hreadyout = 1'b1;
      end

      if (data_phase != null) begin
        if (hreadyout === 1'b1) begin
          if (hresp === 1'b1 && !error_first) begin
            fail($sformatf("AHB ERROR response at 0x%03h without its first cycle", data_phase.addr));
          end
          data_phase.error = (hresp === 1'b1);
          ahb_transfers++;
          ahb_errors += int'(hresp === 1'b1);
          data_phase.rdata = hrdata;
          data_phase.done = 1'b1;
          data_phase = null;
          error_first = 1'b0;
        end else begin
          if (error_first && hresp !== 1'b1) begin
            fail("AHB ERROR response dropped after its first cycle");
          end
          error_first = (hresp === 1'b1);
          data_phase.wait_cycles++;
          if (data_phase.wait_cycles > 400) begin
            fail($sformatf("AHB transfer at 0x%03h never completed", data_phase.addr));
            data_phase.dropped = 1'b1;
            data_phase.done = 1'b1;
            data_phase = null;
          end
        end
      end

      // Address phase accepted at an edge with the bus ready
      if (addr_phase != null && hreadyout === 1'b1 && data_phase == null) begin
        data_phase = addr_phase;
        addr_phase = null;
        drive.wdata = data_phase.write ? data_phase.wdata : hclk_rng.next32();
        if (!data_phase.sel || data_phase.trans[1] == 1'b0) begin
          // Not ours, or IDLE/BUSY: the slave answers OKAY with no wait
          data_phase.done = 1'b1;
          data_phase.rdata = hrdata;
          data_phase.error = 1'b0;
          data_phase = null;
        end
      end

      if (addr_phase == null && queue.size() > 0 && (data_phase == null || hreadyout === 1'b1)) begin
        addr_phase = queue.pop_front();
        drive.sel = addr_phase.sel;
        drive.addr = addr_phase.addr;
        drive.trans = addr_phase.trans;
        drive.write = addr_phase.write;
        drive.size = addr_phase.size;
      end else if (addr_phase == null) begin
        drive.sel = 1'b0;
        drive.trans = 2'b00;
        drive.addr = 12'(hclk_rng.next32());
        drive.write = 1'(hclk_rng.next32());
        drive.size = 3'(hclk_rng.next32());
      end
    endfunction
  endclass

endpackage
