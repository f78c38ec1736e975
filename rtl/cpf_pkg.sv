// Constants shared by the pair lanes, the pointing unit and their control.
package cpf_pkg;

    localparam int LANE_LATENCY  = 19;  // lane input registers to lane output registers
    localparam int POINT_LATENCY = 7;   // pointing input to out_word

endpackage
