// Flop forms that the clock gating pass can take

// Fold a synchronous reset into data and enable
module \$_SDFFE_PP0P_ (input C, input R, input E, input D, output Q);
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(E | R), .D(D & ~R), .Q(Q));
endmodule

module \$_SDFFE_PP1P_ (input C, input R, input E, input D, output Q);
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(E | R), .D(D | R), .Q(Q));
endmodule

// Turn an active-low enable around
module \$_DFFE_PN_ (input C, input E, input D, output Q);
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(~E), .D(D), .Q(Q));
endmodule
