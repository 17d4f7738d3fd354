// Design-wide sizes
package mvc_pkg;

  // Windows composed on one line of a head; the builder must agree with the head
  localparam int SPAN_ENTRIES = 10;

endpackage
