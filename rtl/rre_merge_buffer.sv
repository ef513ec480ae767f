module rre_merge_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty,
  output logic             full
);

  localparam int QUEUE = DEPTH - 1;

  logic head_valid;
  logic [WIDTH-1:0] head;
  logic head_clk;
  logic head_load;
  logic head_from_queue;
  logic queue_push;
  logic queue_pop;
  logic queue_empty;
  logic queue_single;
  logic [QUEUE-1:0] write_select;
  logic [QUEUE-1:0] read_select;
  logic [QUEUE-1:0] next_select;
  logic [QUEUE-1:0] entry_clk;
  logic [QUEUE-1:0][WIDTH-1:0] selected;
  logic [WIDTH-1:0] queue_data;

  assign pop_data = head;
  assign empty = !head_valid;
  assign full = head_valid && !queue_empty && write_select == read_select;

  // The head entry sits in its own register, refilled from the queue or from
  // the input, so that it can drive an output port directly.
  assign head_from_queue = !queue_empty;
  assign head_load = (push && !head_valid) || (pop && (head_from_queue || push));
  assign queue_pop = pop && head_from_queue;
  assign queue_push = push && (head_from_queue || (head_valid && !pop));

  // One-hot pointers and an empty flag take the place of a count, so that a
  // late pop only steers multiplexers and no adder.
  assign next_select = {read_select[QUEUE-2:0], read_select[QUEUE-1]};
  assign queue_single = !queue_empty && write_select == next_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_select <= QUEUE'(1);
      read_select <= QUEUE'(1);
      queue_empty <= 1'b1;
    end else begin
      head_valid <= head_load || (head_valid && !pop);
      if (queue_push) begin
        write_select <= {write_select[QUEUE-2:0], write_select[QUEUE-1]};
      end
      if (queue_pop) begin
        read_select <= next_select;
      end
      queue_empty <= !queue_push && (queue_empty || (queue_pop && queue_single));
    end
  end

  // Every entry has its own clock gate in place of a load enable, because a
  // multiplexer on each of the buffer's flip-flops would double its cell count.
  // The queue entry under the write pointer takes every pushed beat, even one
  // that goes to the head, so that a late pop reaches only the head's gate.
  // That entry is free whenever a beat arrives, because the sender holds a
  // credit for it.
  // The head's gate opens on every cycle in which the head may load, without
  // the late pop, and the pop picks between the new beat and the held one at
  // the head's inputs. A gate's clock pin sits ahead of its registers in the
  // tree, so a pop at the gate's enable met its setup one gate delay and a
  // tree branch earlier than at the registers.
  logic head_may_load;
  assign head_may_load = push || (head_valid && head_from_queue);

  rre_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_may_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      head <= head_from_queue ? queue_data : push_data;
    end
  end

  for (genvar i = 0; i < QUEUE; i++) begin : entry
    logic [WIDTH-1:0] storage;

    rre_clock_gate gate (
      .clk         (clk),
      .enable      (push && write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      storage <= push_data;
    end

    assign selected[i] = storage & {WIDTH{read_select[i]}};
  end

  always_comb begin
    queue_data = '0;
    for (int i = 0; i < QUEUE; i++) begin
      queue_data = queue_data | selected[i];
    end
  end

endmodule
