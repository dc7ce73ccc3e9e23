// Row-buffer clock edges

package array_clock_pkg;

  int row_buffers = 0;
  longint row_buffer_edges = 0;

endpackage
