// AHB-Lite master
`timescale 1ns/100fs

module ahb_driver (
  input  logic        fclk,
  output logic        ahb_hsel,
  output logic [9:0]  ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  import sce_tb_pkg::*;

  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] wdata;
    int        id;
  } transfer_t;

  transfer_t queue [$];
  transfer_t address_phase;
  transfer_t data_phase;
  bit        address_active;
  bit        data_active;
  bit        error_first;
  int        wait_cycles;
  int        posted;
  int        completed;
  bit        hold;
  bit [31:0] read_data [int];
  bit        response [int];
  longint    transfers;
  longint    issued_cycle;

  initial begin
    address_active = 0;
    data_active = 0;
    error_first = 0;
    wait_cycles = 0;
    posted = 0;
    completed = 0;
    hold = 1;
    transfers = 0;
    issued_cycle = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hwdata = 0;
  end

  always @(posedge fclk) begin
    bit ready;
    ready = ahb_hready === 1'b1;

    // complete the data phase
    if (data_active) begin
      if (checks_on && $isunknown({ahb_hreadyout, ahb_hresp}))
        fail("AHB response unknown");
      if (ready) begin
        if (ahb_hresp === 1'b1 && !error_first)
          fail($sformatf("AHB error response at %h without its first cycle", data_phase.addr));
        if (!data_phase.write && ahb_hresp !== 1'b1 && $isunknown(ahb_hrdata))
          fail($sformatf("AHB read of %h returns unknown data", data_phase.addr));
        read_data[data_phase.id] = ahb_hrdata;
        response[data_phase.id] = ahb_hresp === 1'b1;
        completed = data_phase.id;
        data_active = 0;
        error_first = 0;
        wait_cycles = 0;
      end else begin
        error_first = ahb_hresp === 1'b1;
        wait_cycles++;
        if (wait_cycles > 200)
          fatal($sformatf("AHB transfer to %h held in wait states", data_phase.addr));
      end
    end

    // move the address phase on when the bus is ready
    if (address_active && ready) begin
      data_phase = address_phase;
      data_active = 1;
      address_active = 0;
      ahb_hwdata <= address_phase.wdata;
    end

    // drive the next address phase
    if (!address_active && !hold && queue.size() != 0) begin
      address_phase = queue.pop_front();
      address_active = 1;
      transfers++;
      ahb_hsel <= 1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= address_phase.addr[11:2];
      ahb_hwrite <= address_phase.write;
    end else if (!address_active) begin
      ahb_hsel <= 0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 0;
    end
  end

  // post a transfer and return its number
  function automatic int post(bit write, bit [11:0] addr, bit [31:0] wdata);
    transfer_t item;
    posted++;
    item.write = write;
    item.addr = addr;
    item.wdata = wdata;
    item.id = posted;
    queue.push_back(item);
    return posted;
  endfunction

  task automatic wait_for(int id);
    while (completed < id)
      @(posedge fclk);
  endtask

  task automatic write(bit [11:0] addr, bit [31:0] data);
    int id;
    id = post(1, addr, data);
    wait_for(id);
    if (response[id])
      fail($sformatf("AHB write of %h got an error response", addr));
    read_data.delete(id);
    response.delete(id);
  endtask

  task automatic read_response(bit [11:0] addr, output bit [31:0] data, output bit error);
    int id;
    id = post(0, addr, 0);
    wait_for(id);
    data = read_data[id];
    error = response[id];
    read_data.delete(id);
    response.delete(id);
  endtask

  task automatic read(bit [11:0] addr, output bit [31:0] data);
    bit error;
    read_response(addr, data, error);
    if (error)
      fail($sformatf("AHB read of %h got an error response", addr));
  endtask

  // run one engine command and wait for it to finish
  task automatic command(int op, int job, bit [31:0] arg0, bit [31:0] arg1,
                         output bit err, output bit [31:0] resp0, output bit [31:0] resp1);
    bit [31:0] status;
    int        polls;
    int        id;
    id = post(1, REG_ARG0, arg0);
    id = post(1, REG_ARG1, arg1);
    id = post(1, REG_CMD, {26'd0, 2'(job), 4'(op)});
    wait_for(id);
    issued_cycle = mcycle;
    for (int k = id - 2; k <= id; k++) begin
      if (response[k])
        fail($sformatf("AHB write for command %0d got an error response", op));
      read_data.delete(k);
      response.delete(k);
    end
    polls = 0;
    do begin
      read(REG_CMD_STATUS, status);
      polls++;
      if (polls > 400)
        fatal($sformatf("command %0d on job %0d still busy", op, job));
    end while (status[0] === 1'b1);
    err = status[1];
    id = post(0, REG_RESP0, 0);
    id = post(0, REG_RESP1, 0);
    wait_for(id);
    resp0 = read_data[id - 1];
    resp1 = read_data[id];
    read_data.delete(id - 1);
    read_data.delete(id);
    response.delete(id - 1);
    response.delete(id);
  endtask

endmodule
