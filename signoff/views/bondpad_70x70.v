// Bond pad over each pad cell, a metal stack with no logic.
module bondpad_70x70 (
  input wire pad
);
endmodule
