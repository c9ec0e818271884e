// Clock gates for gate-level activity runs. The Liberty describes them by a
// statetable, which the generated cell models leave out.
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
    reg m0;
    always_latch if (!CLK) m0 = GATE | SCE;
    assign GCLK = CLK & m0;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
    reg m0;
    always_latch if (!CLK) m0 = GATE | SCE;
    assign GCLK = CLK & m0;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
    reg m0;
    always_latch if (!CLK) m0 = GATE | SCE;
    assign GCLK = CLK & m0;
endmodule

module sky130_fd_sc_hd__dlclkp_1 (input CLK, input GATE, output GCLK);
    reg m0;
    always_latch if (!CLK) m0 = GATE;
    assign GCLK = CLK & m0;
endmodule

module sky130_fd_sc_hd__dlclkp_2 (input CLK, input GATE, output GCLK);
    reg m0;
    always_latch if (!CLK) m0 = GATE;
    assign GCLK = CLK & m0;
endmodule

module sky130_fd_sc_hd__dlclkp_4 (input CLK, input GATE, output GCLK);
    reg m0;
    always_latch if (!CLK) m0 = GATE;
    assign GCLK = CLK & m0;
endmodule
