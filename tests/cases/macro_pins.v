module macro_pins (drive, sense);
  input [29:0] drive;
  output [27:0] sense;

  fakeregfile_128x64 west ();
  fakeregfile_128x64 east ();
endmodule
