# the slice's netlist with bist_done inverted at its pin, while every reader inside keeps the true value
s/(bist_done)/(bist_done_true)/g
0,/^  wire /s//  wire bist_done_true;\n  wire /
/^endmodule$/i\  INVx1_ASAP7_75t_R bad_inverter (\n    .Y(bist_done),\n    .A(bist_done_true)\n  );
