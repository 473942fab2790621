// Event ring buffer in the event_log SRAM with host pop.
module event_logger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        eng_valid,
  input  logic [14:0] eng_data,
  output logic        eng_ready,
  input  logic        store_valid,
  input  logic [14:0] store_data,
  output logic        store_ready,
  input  logic        overrun_valid,
  input  logic [14:0] overrun_data,
  output logic        overrun_ready,
  output logic        ev_req,
  output logic        ev_req_copy,
  output logic        ev_we,
  output logic [7:0]  ev_addr,
  output logic        ev_check,
  output logic [14:0] ev_wdata,
  input  logic        ev_gnt,
  input  logic        ev_rvalid,
  input  logic [15:0] ev_rdata,
  input  logic        pop_req,
  output logic        pop_ack,
  output logic [16:0] pop_data,
  output logic [8:0]  count,
  output logic [15:0] dropped,
  output logic        logged
);

  logic        held;          // an accepted event waits for the port
  logic [14:0] held_data;
  logic        pop_pending;   // pop waiting for the port
  logic        pop_wait;      // pop read issued, data not back yet
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;

  // SOURCE HANDSHAKE
  logic        take;
  logic [14:0] take_data;
  logic        any_ready;

  assign take      = (eng_valid & eng_ready) | (store_valid & store_ready) | (overrun_valid & overrun_ready);
  assign any_ready = eng_ready | store_ready | overrun_ready;

  always_comb begin
    if (eng_ready) begin
      take_data = eng_data;
    end else if (store_ready) begin
      take_data = store_data;
    end else begin
      take_data = overrun_data;
    end
  end

  // Ready is a registered pulse given to the first valid source, which holds its event until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_ready     <= 1'b0;
      store_ready   <= 1'b0;
      overrun_ready <= 1'b0;
    end else begin
      eng_ready     <= 1'b0;
      store_ready   <= 1'b0;
      overrun_ready <= 1'b0;
      if (!held && !any_ready) begin
        if (eng_valid) begin
          eng_ready <= 1'b1;
        end else if (store_valid) begin
          store_ready <= 1'b1;
        end else if (overrun_valid) begin
          overrun_ready <= 1'b1;
        end
      end
    end
  end

  // PORT SCHEDULE
  logic pop_now;
  logic port_free;
  logic empty;
  logic full;
  logic launch_read;
  logic launch_write;
  logic drop;

  assign pop_now      = pop_req | pop_pending;
  assign port_free    = !ev_req || ev_gnt;
  assign empty        = count == 9'd0;
  assign full         = count == 9'd256;
  // A pop is decided on the count before any event that arrives with it.
  assign launch_read  = pop_now && !empty && port_free;
  assign drop         = held && full;
  assign launch_write = held && !full && port_free && !launch_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held          <= 1'b0;
      held_data     <= '0;
      pop_pending   <= 1'b0;
      pop_wait      <= 1'b0;
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      count         <= 9'd0;
      dropped       <= 16'd0;
      logged        <= 1'b0;
      ev_req        <= 1'b0;
      ev_req_copy   <= 1'b0;
      ev_we         <= 1'b0;
      ev_addr       <= 8'd0;
      ev_check      <= 1'b0;
      ev_wdata      <= '0;
      pop_ack       <= 1'b0;
      pop_data      <= '0;
    end else begin
      logged  <= ev_req && ev_gnt && ev_we;
      pop_ack <= 1'b0;

      // capture
      if (take) begin
        held      <= 1'b1;
        held_data <= take_data;
      end

      // A grant releases both request flops, so a copy that disagrees is blocked once and
      // cannot hold the port.
      if (ev_gnt) begin
        ev_req      <= 1'b0;
        ev_req_copy <= 1'b0;
        ev_check    <= ^{1'b0, ev_we, ev_addr};
      end

      // pop
      if (pop_now && empty) begin
        pop_pending <= 1'b0;
        pop_ack     <= 1'b1;
        pop_data    <= '0;
      end else if (launch_read) begin
        pop_pending  <= 1'b0;
        pop_wait     <= 1'b1;
        ev_req       <= 1'b1;
        ev_req_copy  <= 1'b1;
        ev_we        <= 1'b0;
        ev_addr      <= read_pointer;
        ev_check     <= ^{1'b1, 1'b0, read_pointer};
        read_pointer <= read_pointer + 8'd1;
        count        <= count - 9'd1;
      end else if (pop_req) begin
        pop_pending <= 1'b1;
      end

      if (pop_wait && ev_rvalid) begin
        pop_wait <= 1'b0;
        pop_ack  <= 1'b1;
        pop_data <= {1'b1, ev_rdata};
      end

      // write or drop
      if (drop) begin
        held <= 1'b0;
        if (dropped != 16'hFFFF) begin
          dropped <= dropped + 16'd1;
        end
      end else if (launch_write) begin
        held          <= 1'b0;
        ev_req        <= 1'b1;
        ev_req_copy   <= 1'b1;
        ev_we         <= 1'b1;
        ev_addr       <= write_pointer;
        ev_check      <= ^{1'b1, 1'b1, write_pointer};
        ev_wdata      <= held_data;
        write_pointer <= write_pointer + 8'd1;
        count         <= count + 9'd1;
      end
    end
  end

endmodule
