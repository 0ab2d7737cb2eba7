// Buffer macro accesses seen by the latency test

package smap_latency_log;

  typedef struct {
    longint time_ps;
    int instance_id;
    bit write;
    logic [6:0] address;
    logic [63:0] data;
  } access_t;

  access_t accesses [$];
  int instances = 0;

  function automatic int new_instance();
    instances++;
    return instances - 1;
  endfunction

endpackage
