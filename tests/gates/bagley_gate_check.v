`timescale 1ns/1ps

// the bench fails once, at the first violation of any gate
package bagley_gate_watch_state;
    int violations = 0;

    function automatic bit first_violation();
        violations = violations + 1;
        return violations == 1;
    endfunction
endpackage

// edges of a class of clock gates against the cycles in which their groups have an event
module bagley_gate_check #(
    parameter UNIT = "",
    parameter BLOCK = "",
    parameter GATE = "u_gate",
    parameter integer COUNT = 1
) (
    input wire             clk,
    input wire             rst_n,
    input wire [COUNT-1:0] gated_clk,
    input wire [COUNT-1:0] touched
);

    // Events come from registers, so they are sampled at the falling edge, half a cycle clear of
    // the rising edge that the gate passes or holds. Edges in reset are allowed and counted apart.
    reg [COUNT-1:0] allowed = {COUNT{1'b1}};
    reg [COUNT-1:0] event_seen = {COUNT{1'b0}};
    reg             reset_seen = 1'b1;
    reg [COUNT-1:0] flagged = {COUNT{1'b0}};
    integer         edges [0:COUNT-1];
    integer         event_cycles [0:COUNT-1];
    integer         reset_edges = 0;
    integer         violations = 0;
    integer         clock_cycles = 0;
    integer         n;

    initial
        for (n = 0; n < COUNT; n = n + 1) begin
            edges[n] = 0;
            event_cycles[n] = 0;
        end

    function automatic string gate_name(input integer index);
        if (COUNT > 1)
            gate_name = $sformatf("%s %s[%0d].%s", UNIT, BLOCK, index, GATE);
        else
            gate_name = $sformatf("%s %s", UNIT, GATE);
    endfunction

    always @(negedge clk) begin
        event_seen <= touched;
        reset_seen <= ~rst_n;
        allowed <= touched | {COUNT{~rst_n}};
    end

    always @(posedge clk) begin
        clock_cycles = clock_cycles + 1;
        for (n = 0; n < COUNT; n = n + 1)
            if (event_seen[n])
                event_cycles[n] = event_cycles[n] + 1;
    end

    genvar g;
    generate
        for (g = 0; g < COUNT; g = g + 1) begin : gates
            always @(posedge gated_clk[g]) begin
                if (reset_seen)
                    reset_edges = reset_edges + 1;
                else
                    edges[g] = edges[g] + 1;
                if (!allowed[g]) begin
                    violations = violations + 1;
                    if (!flagged[g]) begin
                        flagged[g] = 1'b1;
                        $display("gate watch: %s passed an edge at %0.1f ns in a cycle without an event",
                                 gate_name(g), $realtime);
                        if (bagley_gate_watch_state::first_violation())
                            bagley_tb.fail($sformatf("gate watch: %s passed an edge without an event",
                                                     gate_name(g)));
                    end
                end
            end
        end
    endgenerate

    final begin : summary
        integer total_edges;
        integer total_events;
        integer fewest;
        integer most;
        string  name;
        total_edges = 0;
        total_events = 0;
        fewest = edges[0];
        most = edges[0];
        for (n = 0; n < COUNT; n = n + 1) begin
            total_edges = total_edges + edges[n];
            total_events = total_events + event_cycles[n];
            if (edges[n] < fewest)
                fewest = edges[n];
            if (edges[n] > most)
                most = edges[n];
        end
        name = COUNT > 1 ? $sformatf("%s[0..%0d].%s", BLOCK, COUNT - 1, GATE) : GATE;
        $display("gate watch %s %s: gates %0d, edges %0d, event cycles %0d, cycles %0d, edges a gate %0d to %0d, reset edges %0d, violations %0d",
                 UNIT, name, COUNT, total_edges, total_events, clock_cycles, fewest, most, reset_edges, violations);
    end

endmodule
