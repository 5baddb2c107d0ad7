// AXI4-Lite host model

`timescale 1ns/1ps

module axil_master
  import marfa_tb_pkg::*;
(
  input  logic        clk,
  output logic [15:0] axil_awaddr,
  output logic        axil_awvalid,
  input  logic        axil_awready,
  output logic [31:0] axil_wdata,
  output logic [3:0]  axil_wstrb,
  output logic        axil_wvalid,
  input  logic        axil_wready,
  input  logic [1:0]  axil_bresp,
  input  logic        axil_bvalid,
  output logic        axil_bready,
  output logic [15:0] axil_araddr,
  output logic        axil_arvalid,
  input  logic        axil_arready,
  input  logic [31:0] axil_rdata,
  input  logic [1:0]  axil_rresp,
  input  logic        axil_rvalid,
  output logic        axil_rready
);

  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobes;
    int          aw_delay;
    int          w_delay;
    int          expected;
    bit          mirror;
    int          tag;
  } write_request_t;

  typedef struct {
    logic [15:0] address;
    int          delay;
    int          expected;
    logic [31:0] expected_data;
    bit          check_data;
    int          tag;
  } read_request_t;

  // requests and results
  write_request_t write_queue [$];
  read_request_t  read_queue [$];
  int             write_response [int];
  int             read_response [int];
  logic [31:0]    read_result [int];
  longint         write_accept_edge [int];
  longint         write_response_edge [int];
  longint         read_accept_edge [int];
  longint         read_response_edge [int];
  int             next_tag = 1;

  // timing options in bus cycles
  int  aw_delay_max = 0;
  int  w_delay_max = 0;
  int  ar_delay_max = 0;
  int  bready_percent = 100;
  int  rready_percent = 100;
  int  timeout_bus_cycles = 2000;

  // transfer state
  bit             write_busy = 0;
  write_request_t write_current;
  bit             aw_done = 0;
  bit             w_done = 0;
  int             aw_wait = 0;
  int             w_wait = 0;
  longint         write_accepted = 0;
  longint         write_started = 0;
  bit             read_busy = 0;
  read_request_t  read_current;
  bit             ar_done = 0;
  int             ar_wait = 0;
  longint         read_accepted = 0;
  longint         read_started = 0;
  bit             draining = 0;

  // values for the next bus cycle
  logic [15:0] aw_address = 0;
  logic        aw_valid = 0;
  logic [31:0] w_data = 0;
  logic [3:0]  w_strobes = 0;
  logic        w_valid = 0;
  logic        b_ready = 0;
  logic [15:0] ar_address = 0;
  logic        ar_valid = 0;
  logic        r_ready = 0;

  // responses held from the last bus edge
  logic        held_bvalid = 0;
  logic [1:0]  held_bresp = 0;
  logic        held_rvalid = 0;
  logic [31:0] held_rdata = 0;
  logic [1:0]  held_rresp = 0;

  initial begin
    axil_awaddr = 0;
    axil_awvalid = 0;
    axil_wdata = 0;
    axil_wstrb = 0;
    axil_wvalid = 0;
    axil_bready = 0;
    axil_araddr = 0;
    axil_arvalid = 0;
    axil_rready = 0;
  end

  // Real values are driven in cycles that end on a bus edge and junk in the
  // others, so that a register loading off the bus phase takes the junk.
  always @(negedge clk) begin
    longint edge_number;
    edge_number = cycle + 1;
    if (!edge_number[0]) begin
      axil_awaddr  <= aw_address;
      axil_awvalid <= aw_valid;
      axil_wdata   <= w_data;
      axil_wstrb   <= w_strobes;
      axil_wvalid  <= w_valid;
      axil_bready  <= b_ready;
      axil_araddr  <= ar_address;
      axil_arvalid <= ar_valid;
      axil_rready  <= r_ready;
    end else begin
      axil_awaddr  <= 16'($urandom);
      axil_awvalid <= 1'($urandom);
      axil_wdata   <= $urandom;
      axil_wstrb   <= 4'($urandom);
      axil_wvalid  <= 1'($urandom);
      axil_bready  <= 1'($urandom);
      axil_araddr  <= 16'($urandom);
      axil_arvalid <= 1'($urandom);
      axil_rready  <= 1'($urandom);
    end
    check_outputs(edge_number);
    if (!edge_number[0])
      bus_step(edge_number);
  end

  // check outputs every cycle
  function automatic void check_outputs(longint edge_number);
    int phase;
    phase = reset_phase(1, edge_number);
    if (phase == 2) begin
      if ({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid} !== 5'b0)
        fail($sformatf("host reset: awready %b wready %b bvalid %b arready %b rvalid %b, expected all low",
                       axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid));
    end else if (phase == 0) begin
      if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid}))
        fail($sformatf("unknown AXI4-Lite control output: awready %b wready %b bvalid %b arready %b rvalid %b",
                       axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid));
    end
  endfunction

  // step the bus
  task automatic bus_step(longint edge_number);
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit ar_fire;
    bit r_fire;
    int phase;
    int response;
    phase = reset_phase(1, edge_number);
    aw_fire = aw_valid && axil_awready === 1'b1;
    w_fire = w_valid && axil_wready === 1'b1;
    b_fire = axil_bvalid === 1'b1 && b_ready;
    ar_fire = ar_valid && axil_arready === 1'b1;
    r_fire = axil_rvalid === 1'b1 && r_ready;

    // ignore outputs until reset shows, and before the first reset acts
    if (draining || phase == 3) begin
      if (phase == 2)
        draining = 0;
      aw_fire = 0;
      w_fire = 0;
      b_fire = 0;
      ar_fire = 0;
      r_fire = 0;
    end

    // check held responses
    if (!draining && phase == 0) begin
      if (held_bvalid && (axil_bvalid !== 1'b1 || axil_bresp !== held_bresp))
        fail($sformatf("bvalid or bresp changed before bready took the response (bvalid %b bresp %0d, was %0d)",
                       axil_bvalid, axil_bresp, held_bresp));
      if (held_rvalid && (axil_rvalid !== 1'b1 || axil_rdata !== held_rdata || axil_rresp !== held_rresp))
        fail($sformatf("rvalid, rdata or rresp changed before rready took the response (rvalid %b rdata %h, was %h)",
                       axil_rvalid, axil_rdata, held_rdata));
      if (axil_bvalid === 1'b1 && $isunknown(axil_bresp))
        fail("unknown bresp with bvalid high");
      if (axil_rvalid === 1'b1 && $isunknown({axil_rresp, axil_rdata}))
        fail($sformatf("unknown rdata or rresp with rvalid high: %h %b, reading %h", axil_rdata, axil_rresp,
                       read_current.address));
    end
    held_bvalid = (phase == 0) && axil_bvalid === 1'b1 && !b_ready;
    held_bresp = axil_bresp;
    held_rvalid = (phase == 0) && axil_rvalid === 1'b1 && !r_ready;
    held_rdata = axil_rdata;
    held_rresp = axil_rresp;

    // take address and data in either order, each at most once a write
    if ((aw_fire && aw_done) || (w_fire && w_done))
      fail($sformatf("write address or data accepted twice for one write (awready %b aw_done %b wready %b w_done %b)",
                     axil_awready, aw_done, axil_wready, w_done));
    if (!write_busy && (aw_fire || w_fire))
      fail("write address or data accepted with no write offered");
    if (write_busy && aw_fire)
      aw_done = 1;
    if (write_busy && w_fire)
      w_done = 1;
    if (write_busy && (aw_fire || w_fire) && aw_done && w_done)
      write_accepted = edge_number;

    // A register access must answer by the bus edge after the one that took
    // it, so the response shows in the second bus cycle at the latest.
    if (write_busy && aw_done && w_done && is_register(write_current.address) &&
        edge_number == write_accepted + 4 && axil_bvalid !== 1'b1)
      fail($sformatf("no write response by the second bus cycle after the write to register %h", write_current.address));

    // take the write response
    if (b_fire) begin
      if (!(write_busy && aw_done && w_done && edge_number > write_accepted))
        fail("write response without an accepted write");
      else begin
        response = int'(axil_bresp);
        if (response != OKAY && response != SLVERR)
          fail($sformatf("bresp %0d is neither OKAY nor SLVERR", response));
        if (write_current.expected != EITHER && response != write_current.expected)
          fail($sformatf("write %h data %h strobes %b: response %0d, expected %0d", write_current.address,
                         write_current.data, write_current.strobes, response, write_current.expected));

        // update the mirror
        if (response == OKAY && write_current.mirror) begin
          mirror_write(write_current.address, write_current.data, write_current.strobes);
          if (write_current.address == STATUS_ADDRESS && write_current.strobes[0] && write_current.data[0])
            overrun_known = 0;
        end else if (response == SLVERR && write_current.mirror)
          mirror_refused(write_current.address, write_current.data, write_current.strobes);
        if (is_lane_cfg(write_current.address))
          lane_cfg_change_end = edge_number;
        if (write_current.tag != 0) begin
          write_response[write_current.tag] = response;
          write_accept_edge[write_current.tag] = write_accepted;
          write_response_edge[write_current.tag] = edge_number;
        end
        write_busy = 0;
      end
    end

    // take the read address
    if (read_busy && ar_fire) begin
      ar_done = 1;
      read_accepted = edge_number;
    end
    if (read_busy && ar_done && is_register(read_current.address) && edge_number == read_accepted + 4 &&
        axil_rvalid !== 1'b1)
      fail($sformatf("no read response by the second bus cycle after the read of register %h", read_current.address));

    // take the read data
    if (r_fire) begin
      if (!(read_busy && ar_done && edge_number > read_accepted))
        fail("read data without an accepted read");
      else begin
        response = int'(axil_rresp);
        if (read_current.expected == AUTO)
          read_current.check_data = expected_read(read_current.address, read_current.expected_data,
                                                  read_current.expected);
        if (response != OKAY && response != SLVERR)
          fail($sformatf("rresp %0d is neither OKAY nor SLVERR", response));
        if (response == SLVERR && axil_rdata !== 32'h0)
          fail($sformatf("read %h refused with read data %h, expected zero", read_current.address, axil_rdata));
        if (read_current.expected != EITHER && response != read_current.expected)
          fail($sformatf("read %h: response %0d, expected %0d", read_current.address, response, read_current.expected));
        else if (read_current.check_data && response == OKAY && axil_rdata !== read_current.expected_data)
          fail($sformatf("read %h: data %h, expected %h", read_current.address, axil_rdata, read_current.expected_data));
        if (read_current.tag != 0) begin
          read_response[read_current.tag] = response;
          read_result[read_current.tag] = axil_rdata;
          read_accept_edge[read_current.tag] = read_accepted;
          read_response_edge[read_current.tag] = edge_number;
        end
        read_busy = 0;
      end
    end

    // time out
    if (write_busy && edge_number - write_started > 2 * timeout_bus_cycles) begin
      fail($sformatf("write %h got no response in %0d bus cycles", write_current.address, timeout_bus_cycles));
      if (write_current.tag != 0)
        write_response[write_current.tag] = ABORTED;
      write_busy = 0;
    end
    if (read_busy && edge_number - read_started > 2 * timeout_bus_cycles) begin
      fail($sformatf("read %h got no response in %0d bus cycles", read_current.address, timeout_bus_cycles));
      if (read_current.tag != 0) begin
        read_response[read_current.tag] = ABORTED;
        read_result[read_current.tag] = 0;
      end
      read_busy = 0;
    end

    // start the next write
    if (!write_busy && write_queue.size() > 0 && !draining) begin
      write_current = write_queue.pop_front();
      if (write_current.expected == AUTO)
        write_current.expected = expected_write_response(write_current.address);
      write_busy = 1;
      if (is_lane_cfg(write_current.address))
        lane_cfg_change_start = edge_number;
      aw_done = 0;
      w_done = 0;
      aw_wait = write_current.aw_delay;
      w_wait = write_current.w_delay;
      write_started = edge_number;
    end
    if (!read_busy && read_queue.size() > 0 && !draining) begin
      read_current = read_queue.pop_front();
      read_busy = 1;
      ar_done = 0;
      ar_wait = read_current.delay;
      read_started = edge_number;
    end

    // raise valids after their delays
    aw_valid = 0;
    w_valid = 0;
    if (write_busy && !aw_done) begin
      if (aw_wait > 0)
        aw_wait--;
      else
        aw_valid = 1;
    end
    if (write_busy && !w_done) begin
      if (w_wait > 0)
        w_wait--;
      else
        w_valid = 1;
    end
    aw_address = write_busy ? write_current.address : 16'($urandom);
    w_data = write_busy ? write_current.data : $urandom;
    w_strobes = write_busy ? write_current.strobes : 4'($urandom);
    ar_valid = 0;
    if (read_busy && !ar_done) begin
      if (ar_wait > 0)
        ar_wait--;
      else
        ar_valid = 1;
    end
    ar_address = read_busy ? read_current.address : 16'($urandom);
    b_ready = ($urandom_range(99) < bready_percent);
    r_ready = ($urandom_range(99) < rready_percent);
  endtask

  function automatic int pick_delay(int maximum);
    return (maximum > 0) ? $urandom_range(maximum) : 0;
  endfunction

  // Queue a write and return its tag. AUTO takes the expected response from
  // the mirror when the write starts. A posted write has tag 0, and only the
  // checks here see its response.
  function automatic int post_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobes, int expected,
                                    bit mirror = 1, bit posted = 0);
    int tag;
    tag = 0;
    if (!posted) begin
      tag = next_tag;
      next_tag++;
    end
    write_queue.push_back('{address: address, data: data, strobes: strobes, aw_delay: pick_delay(aw_delay_max),
                            w_delay: pick_delay(w_delay_max), expected: expected, mirror: mirror, tag: tag});
    return tag;
  endfunction

  // AUTO compares the data with the mirror when it arrives.
  function automatic int post_read(logic [15:0] address, int expected, logic [31:0] expected_data, bit check_data,
                                   bit posted = 0, bit urgent = 0);
    int tag;
    tag = 0;
    if (!posted) begin
      tag = next_tag;
      next_tag++;
    end
    if (urgent)
      read_queue.push_front('{address: address, delay: 0, expected: expected, expected_data: expected_data,
                              check_data: check_data, tag: tag});
    else
      read_queue.push_back('{address: address, delay: pick_delay(ar_delay_max), expected: expected,
                             expected_data: expected_data, check_data: check_data, tag: tag});
    return tag;
  endfunction

  task automatic wait_write(int tag, output int response);
    while (!write_response.exists(tag))
      @(negedge clk);
    response = write_response[tag];
    write_response.delete(tag);
  endtask

  task automatic wait_read(int tag, output logic [31:0] data, output int response);
    while (!read_response.exists(tag))
      @(negedge clk);
    response = read_response[tag];
    data = read_result[tag];
    read_response.delete(tag);
    read_result.delete(tag);
  endtask

  // wait for an empty queue
  task automatic wait_idle();
    while (write_busy || read_busy || write_queue.size() > 0 || read_queue.size() > 0)
      @(negedge clk);
  endtask

  // A host reset drops every transfer. They are marked aborted, and the bus
  // stays quiet until the slave's outputs show the reset.
  function automatic void abort_all();
    if (write_busy && write_current.tag != 0)
      write_response[write_current.tag] = ABORTED;
    if (read_busy && read_current.tag != 0) begin
      read_response[read_current.tag] = ABORTED;
      read_result[read_current.tag] = 0;
    end
    foreach (write_queue[i])
      if (write_queue[i].tag != 0)
        write_response[write_queue[i].tag] = ABORTED;
    foreach (read_queue[i])
      if (read_queue[i].tag != 0) begin
        read_response[read_queue[i].tag] = ABORTED;
        read_result[read_queue[i].tag] = 0;
      end
    write_queue.delete();
    read_queue.delete();
    write_busy = 0;
    read_busy = 0;
    aw_valid = 0;
    w_valid = 0;
    ar_valid = 0;
    held_bvalid = 0;
    held_rvalid = 0;
    draining = 1;
  endfunction

endmodule
