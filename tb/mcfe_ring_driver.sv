module mcfe_ring_driver (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);


  import mcfe_model_pkg::*;

  localparam int LOST_AFTER = 80;   // ring cycles, four times the trip through ten nodes

  bit [15:0] send_header[$];
  bit [15:0] send_data[$];
  int        send_ticket[$];
  bit [15:0] ticket_header[int];
  longint    ticket_sent[int];
  bit        ticket_returned[int];
  bit [15:0] ticket_data[int];
  bit [15:0] ticket_reply[int];
  int        open_tickets[$];
  int        next_ticket = 0;
  longint    cycle = 0;
  int        phase = 0;
  bit [15:0] pending_data = '0;
  int        frames_unknown = 0;

  logic        previous_valid = 1'b0;
  logic        expect_data = 1'b0;
  logic [15:0] header_seen = '0;

  // SEND
  // Frames are driven and sampled on the falling edge, half a ring cycle away from the ring's own registers.
  always @(negedge ring_clk) begin
    cycle++;
    ring_in_valid <= 1'b0;
    case (phase)
      0: begin
        if (ring_rst_n && send_header.size() > 0) begin
          int ticket;
          ring_in_valid <= 1'b1;
          ring_in_data <= send_header.pop_front();
          pending_data = send_data.pop_front();
          ticket = send_ticket.pop_front();
          ticket_sent[ticket] = cycle;
          open_tickets.push_back(ticket);
          phase = 1;
        end
      end
      1: begin
        ring_in_valid <= 1'b1;
        ring_in_data <= pending_data;
        phase = 2;
      end
      default: begin
        ring_in_data <= '0;
        phase = 0;
      end
    endcase
  end

  // RECEIVE
  // A returned frame closes the oldest open frame with the same operation, node and address, and frames sent
  // before it are counted as lost. Nothing is judged while the ring is in reset, since the ring registers
  // hold their power-up values until the synchronized reset reaches them.
  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      expect_data <= 1'b0;
    end else if (ring_out_valid && expect_data) begin
      int match;
      match = -1;
      foreach (open_tickets[index]) begin
        bit [15:0] sent;
        sent = ticket_header[open_tickets[index]];
        if (match < 0 && sent[15:10] == header_seen[15:10] && sent[7:0] == header_seen[7:0]) match = index;
      end
      if (match < 0) begin
        frames_unknown++;
      end else begin
        int ticket;
        ticket = open_tickets[match];
        ticket_returned[ticket] = 1'b1;
        ticket_reply[ticket] = header_seen;
        ticket_data[ticket] = ring_out_data;
        for (int index = 0; index <= match; index++) void'(open_tickets.pop_front());
      end
      expect_data <= 1'b0;
    end else if (ring_out_valid && !previous_valid) begin
      header_seen <= ring_out_data;
      expect_data <= 1'b1;
    end else if (expect_data) begin
      frames_unknown++;
      expect_data <= 1'b0;
    end
    previous_valid <= ring_out_valid;
  end

  // ACCESS TASKS

  task automatic post(input bit [1:0] operation, input int node, input bit [7:0] address, input bit [15:0] data,
                      output int ticket);
    bit [15:0] header;
    header = {operation, 4'(node), 1'b0, 1'b0, address};
    ticket = next_ticket;
    next_ticket++;
    ticket_header[ticket] = header;
    ticket_returned[ticket] = 1'b0;
    ticket_sent[ticket] = -1;
    send_header.push_back(header);
    send_data.push_back(data);
    send_ticket.push_back(ticket);
  endtask

  task automatic collect(input int ticket, output bit [15:0] data, output bit acknowledged, output bit lost);
    forever begin
      @(negedge ring_clk);
      if (ticket_returned[ticket]) begin
        data = ticket_data[ticket];
        acknowledged = ticket_reply[ticket][9];
        lost = 1'b0;
        return;
      end
      if (ticket_sent[ticket] >= 0 && cycle - ticket_sent[ticket] > longint'(LOST_AFTER)) begin
        foreach (open_tickets[index]) begin
          if (open_tickets[index] == ticket) begin
            open_tickets.delete(index);
            break;
          end
        end
        data = '0;
        acknowledged = 1'b0;
        lost = 1'b1;
        return;
      end
    end
  endtask

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

endmodule
