// Top with one engine and two spare tie cells

module btc_top (clk, d, q);
    input clk;
    input d;
    output q;

    wire engine_d;
    wire engine_q;
    wire spare_low;

    // Register into and out of the engine
    BUFx2_ASAP7_75t_L u_in (.A(d), .Y(engine_d));
    btc_engine u_engine0 (.clk(clk), .d(engine_d), .q(engine_q));
    BUFx2_ASAP7_75t_L u_out (.A(engine_q), .Y(q));

    // Spares that the router leaves without wires
    TIELOx1_ASAP7_75t_L u_spare_low (.L(spare_low));
    TIEHIx1_ASAP7_75t_L u_spare_high (.H());
endmodule
