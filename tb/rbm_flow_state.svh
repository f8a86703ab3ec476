class rbm_flow_state;
  int flow;

  // DECISION SIDE
  bit synced;
  int expected;
  rbm_segment waiting[int];       // by sequence, ahead of expected
  int duplicates;                 // copies that the slice may still keep waiting
  rbm_segment copies[$];          // those copies, for the page count
  bit gap_open;
  longint gap_start_min;          // bounds of the timer start, in core cycles
  longint gap_start_max;

  // EGRESS SIDE
  bit out_synced;
  int next_out;
  rbm_segment pending[int];       // released or waiting, not yet sent, by sequence
  longint hole_since[int];        // earliest timer start of the gap whose first missing sequence is the key
  longint hole_since_max[int];    // latest timer start of that gap
  int far_seq[$];                 // far-ahead arrivals that egress has not reached yet
  int far_nogap;                  // far-ahead arrivals on a flow with nothing waiting
  bit refill_late[int];           // sequences whose fresh copies the slice may take as behind
  bit skip_free[int];             // sequences the slice has passed unsent, skipped with no timeout of their own

  function new(int flow);
    this.flow = flow;
    clear();
  endfunction

  function void clear();
    synced = 0;
    expected = 0;
    waiting.delete();
    duplicates = 0;
    copies.delete();
    gap_open = 0;
    out_synced = 0;
    next_out = 0;
    pending.delete();
    hole_since.delete();
    hole_since_max.delete();
    far_seq.delete();
    refill_late.delete();
    skip_free.delete();
  endfunction

  function bit uncertain();
    foreach (pending[s])
      if (pending[s].uncertain())
        return 1;
    return 0;
  endfunction

  function int held_pages();
    int total = 0;
    foreach (waiting[s])
      total += waiting[s].pages();
    return total;
  endfunction
endclass
