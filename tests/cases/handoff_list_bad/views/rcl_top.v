module rcl_top ();
endmodule
