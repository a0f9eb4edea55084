// Filler cell of the ASAP7 library, which has no logic
module FILLERxp5_ASAP7_75t_R;
endmodule
