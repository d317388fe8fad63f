// Core link answer held through the handshake, bound into core_link

module answer_hold_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        request,
  input logic        start,
  input logic        fetch_counters,
  input logic        cross_acknowledge,
  input logic [63:0] cross_answer
);

  bit holding = 1'b0;
  logic [63:0] held_answer = '0;
  bit command_open = 1'b0;
  bit command_fetch = 1'b0;
  int command_edges = 0;
  bit in_reset = 1'b0;
  int fetch_offsets[$];
  int other_offsets[$];

  // The APB side may sample the answer at any clk_apb edge from the rise of
  // the acknowledge until its request falls, and the synchronized request
  // falls after that. A change at the edge where the request falls still
  // counts, because the request was high before that edge.
  always @(posedge clk) begin
    if (holding && cross_answer !== held_answer) begin
      $error("cross_answer changed from %h to %h while the request of its acknowledge is high",
             held_answer, cross_answer);
      held_answer = cross_answer;
    end
    if (request !== 1'b1) begin
      holding = 1'b0;
    end else if (!holding && cross_acknowledge === 1'b1) begin
      holding = 1'b1;
      held_answer = cross_answer;
    end

    // commands and the core reset
    // The core may start a command again while its request is still high,
    // so only the first start after the request rose opens it.
    if (command_open && request !== 1'b1)
      command_open = 1'b0;
    if (command_open) begin
      command_edges++;
    end else if (start === 1'b1) begin
      command_open = 1'b1;
      command_fetch = fetch_counters === 1'b1;
      command_edges = 0;
    end

    // Offsets count edges from the start to the first edge that finds
    // rst_n low, so 0 is a reset already asserted at the start's own edge.
    if (rst_n === 1'b0 && !in_reset && command_open) begin
      if (command_fetch)
        fetch_offsets.push_back(command_edges);
      else
        other_offsets.push_back(command_edges);
    end
    in_reset = rst_n === 1'b0;
  end

  function automatic string listed(input int offsets[$]);
    string text = "";
    foreach (offsets[i])
      text = {text, $sformatf(" %0d", offsets[i])};
    return offsets.size() == 0 ? " none" : text;
  endfunction

  final begin
    $display("note: %m: counter fetches cut by rst_core_n, cycles after the start:%s", listed(fetch_offsets));
    if (other_offsets.size() != 0)
      $display("note: %m: other commands cut by rst_core_n, cycles after the start:%s", listed(other_offsets));
  end

endmodule

bind core_link answer_hold_monitor u_answer_hold_monitor (
  .clk(clk),
  .rst_n(rst_n),
  .request(request),
  .start(start),
  .fetch_counters(fetch_counters),
  .cross_acknowledge(cross_acknowledge),
  .cross_answer(cross_answer)
);
