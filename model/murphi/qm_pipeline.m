-- queue manager descriptor and link pipeline, one rule per clock cycle of the 24-cycle round
-- a read requested in cycle t sees every write requested up to t-1; its data is used in t+3

const
  NCIRCUIT: 2;
  NCELL: 3;
  CAP: 2;
  LAST_CYCLE: 23;

type
  circuit_t: 0..NCIRCUIT-1;
  cell_t: 0..NCELL-1;
  count_t: 0..NCELL;
  seq_t: 0..NCELL-1;
  cycle_t: 0..LAST_CYCLE;
  mode_t: enum {CLOSED, CELLMODE, FRAMEMODE};
  owner_t: enum {O_FREE, O_PREFETCH, O_INGRESS, O_QUEUE, O_FRAME, O_STAGED};
  enqueue_kind_t: enum {E_NONE, E_REPLY, E_CELL, E_NOBUF};
  action_t: enum {A_NONE, A_APPEND, A_DROP, A_FREE_PARTIAL, A_CAP, A_LAST, A_REPLY};
  dequeue_kind_t: enum {D_NONE, D_CELL, D_FRAME};
  management_op_t: enum {M_NONE, M_CLOSE, M_MODE};

  descriptor_t: record
    head: cell_t;
    tail: cell_t;
    count: count_t;
    mode: mode_t;
    discard: boolean;
  end;

  mask_t: record
    head: boolean;
    tail: boolean;
    count: boolean;
    mode: boolean;
    discard: boolean;
  end;

  link_t: record
    next: cell_t;
    last: boolean;
  end;

  look_t: record
    valid: boolean;
    pointer: cell_t;
    last: boolean;
  end;

var
  cycle: cycle_t;

  -- memories
  descriptor_memory: array [circuit_t] of descriptor_t;
  link_memory: array [cell_t] of link_t;
  trailer_written: array [cell_t] of boolean;

  -- free list, buffer prefetch, frame queue, backlog
  free_head: cell_t;
  free_count: count_t;
  buffer_valid: boolean;
  buffer_pointer: cell_t;
  pending_free_valid: boolean;
  pending_free: cell_t;
  frame_tail: cell_t;
  look_valid: boolean;
  look_pointer: cell_t;
  look: array [0..1] of look_t;
  backlog: array [circuit_t] of boolean;
  frame_cells: count_t;

  -- forwarding register: the last descriptor write, per field
  forward_valid: boolean;
  forward_circuit: circuit_t;
  forward_mask: mask_t;
  forward_data: descriptor_t;

  -- enqueue
  enqueue_kind: enqueue_kind_t;
  enqueue_circuit: circuit_t;
  enqueue_pointer: cell_t;
  enqueue_last: boolean;
  enqueue_oam: boolean;
  enqueue_good: boolean;
  enqueue_read: descriptor_t;
  enqueue_action: action_t;
  enqueue_write: descriptor_t;
  enqueue_mask: mask_t;
  enqueue_first: cell_t;
  enqueue_count: count_t;
  enqueue_tail: cell_t;

  -- dequeue
  dequeue_kind: dequeue_kind_t;
  dequeue_circuit: circuit_t;
  dequeue_read: descriptor_t;
  dequeue_pointer: cell_t;
  dequeue_count: count_t;
  dequeue_link: link_t;
  dequeue_trailer: boolean;
  dequeue_frame_last: boolean;

  -- look-ahead and pop reads in flight
  look_read_valid: boolean;
  look_read_pointer: cell_t;
  look_read_tail: boolean;
  look_read_link: link_t;
  pop_valid: boolean;
  pop_pointer: cell_t;
  pop_next: cell_t;

  -- timeout sweep and management
  sweep_valid: boolean;
  sweep_circuit: circuit_t;
  sweep_read: descriptor_t;
  sweep_free: boolean;
  sweep_chain: descriptor_t;
  management_op: management_op_t;
  management_circuit: circuit_t;
  management_mode: mode_t;
  management_read: descriptor_t;
  management_free: boolean;
  management_chain: descriptor_t;
  management_mask: mask_t;

  -- checking state
  owner: array [cell_t] of owner_t;
  order: array [cell_t] of seq_t;
  last_cell: array [cell_t] of boolean;
  cell_circuit: array [cell_t] of circuit_t;
  queue_in: array [circuit_t] of count_t;
  frame_in: count_t;

procedure copy_cell(var target: cell_t; source: cell_t);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

procedure clear_mask(var mask: mask_t);
begin
  mask.head := false;
  mask.tail := false;
  mask.count := false;
  mask.mode := false;
  mask.discard := false;
end;

-- read data with the forwarding register applied field by field
procedure forward(var value: descriptor_t; circuit: circuit_t);
begin
  if forward_valid & forward_circuit = circuit then
    if forward_mask.head then copy_cell(value.head, forward_data.head); end;
    if forward_mask.tail then copy_cell(value.tail, forward_data.tail); end;
    if forward_mask.count then value.count := forward_data.count; end;
    if forward_mask.mode then value.mode := forward_data.mode; end;
    if forward_mask.discard then value.discard := forward_data.discard; end;
  end;
end;

procedure load_forward(circuit: circuit_t; value: descriptor_t; mask: mask_t);
begin
  forward_valid := true;
  forward_circuit := circuit;
  forward_data := value;
  forward_mask := mask;
end;

-- masked write into the descriptor memory
procedure write_descriptor(circuit: circuit_t; value: descriptor_t; mask: mask_t);
begin
  if mask.head then copy_cell(descriptor_memory[circuit].head, value.head); end;
  if mask.tail then copy_cell(descriptor_memory[circuit].tail, value.tail); end;
  if mask.count then descriptor_memory[circuit].count := value.count; end;
  if mask.mode then descriptor_memory[circuit].mode := value.mode; end;
  if mask.discard then descriptor_memory[circuit].discard := value.discard; end;
end;

procedure push_chain(first: cell_t; last: cell_t; n: count_t);
var pointer: cell_t;
begin
  -- stale contents of free cells are left undefined to keep the state space small
  pointer := first;
  for i: count_t do
    if i < n then
      undefine link_memory[pointer].last;
      undefine trailer_written[pointer];
      if i < n - 1 then
        pointer := link_memory[pointer].next;
      end;
    end;
  end;
  if free_count > 0 then
    link_memory[last].next := free_head;
  else
    undefine link_memory[last].next;
  end;
  free_head := first;
  free_count := free_count + n;
end;

procedure own_chain(first: cell_t; n: count_t; who: owner_t);
var pointer: cell_t;
begin
  pointer := first;
  for i: count_t do
    if i < n then
      if owner[pointer] != O_QUEUE & owner[pointer] != O_INGRESS then
        error "a chain holds a cell that is neither queued nor arriving";
      end;
      owner[pointer] := who;
      if who = O_FREE then
        undefine order[pointer];
        undefine last_cell[pointer];
        undefine cell_circuit[pointer];
      else
        order[pointer] := frame_in;
        frame_in := frame_in + 1;
        undefine cell_circuit[pointer];
      end;
      if i < n - 1 then
        pointer := link_memory[pointer].next;
      end;
    end;
  end;
end;

procedure free_one(pointer: cell_t);
begin
  push_chain(pointer, pointer, 1);
  owner[pointer] := O_FREE;
  undefine order[pointer];
  undefine last_cell[pointer];
  undefine cell_circuit[pointer];
end;

procedure set_empty(var value: descriptor_t);
begin
  undefine value.head;
  undefine value.tail;
  value.count := 0;
end;

procedure clear_round();
begin
  enqueue_kind := E_NONE;
  undefine enqueue_circuit;
  undefine enqueue_pointer;
  undefine enqueue_last;
  undefine enqueue_oam;
  undefine enqueue_good;
  undefine enqueue_read;
  enqueue_action := A_NONE;
  undefine enqueue_write;
  undefine enqueue_mask;
  undefine enqueue_first;
  undefine enqueue_count;
  undefine enqueue_tail;
  dequeue_kind := D_NONE;
  undefine dequeue_circuit;
  undefine dequeue_read;
  undefine dequeue_pointer;
  undefine dequeue_count;
  undefine dequeue_link;
  undefine dequeue_trailer;
  undefine dequeue_frame_last;
  look_read_valid := false;
  undefine look_read_pointer;
  undefine look_read_tail;
  undefine look_read_link;
  pop_valid := false;
  undefine pop_pointer;
  undefine pop_next;
  sweep_valid := false;
  undefine sweep_circuit;
  undefine sweep_read;
  sweep_free := false;
  undefine sweep_chain;
  management_op := M_NONE;
  undefine management_circuit;
  undefine management_mode;
  undefine management_read;
  management_free := false;
  undefine management_chain;
  undefine management_mask;
end;

procedure start_enqueue(kind: enqueue_kind_t; circuit: circuit_t; last: boolean; oam: boolean; good: boolean);
begin
  enqueue_kind := kind;
  if kind = E_CELL | kind = E_NOBUF then
    enqueue_circuit := circuit;
    enqueue_last := last;
    enqueue_oam := oam;
    if kind = E_CELL & last & !oam then
      enqueue_good := good;
    end;
  end;
  if kind = E_CELL | kind = E_REPLY then
    enqueue_pointer := buffer_pointer;
    owner[buffer_pointer] := O_INGRESS;
    last_cell[buffer_pointer] := (kind = E_REPLY) | (last & !oam);
    buffer_valid := false;
    undefine buffer_pointer;
  end;
end;

procedure start_dequeue(kind: dequeue_kind_t; circuit: circuit_t);
begin
  dequeue_kind := kind;
  if kind = D_CELL then
    dequeue_circuit := circuit;
  elsif kind = D_FRAME then
    dequeue_pointer := look[0].pointer;
    dequeue_frame_last := look[0].last;
    look[0] := look[1];
    look[1].valid := false;
    undefine look[1].pointer;
    undefine look[1].last;
  end;
end;

function frame_ready(): boolean;
begin
  return look[0].valid & (look[0].last | look[1].valid);
end;

-- round start: the choices of the cycle in which enq_ready is high
ruleset kind: enqueue_kind_t; circuit: circuit_t; last: boolean; good: boolean;
        dequeue: dequeue_kind_t; dequeue_circuit_choice: circuit_t do
  rule "round start"
    cycle = LAST_CYCLE
    & (kind = E_CELL | kind = E_NOBUF | circuit = 0)
    & (kind = E_CELL | kind = E_NOBUF | !last)
    & (kind = E_CELL & last | !good)
    & ((kind != E_CELL & kind != E_REPLY) | buffer_valid)
    & (kind != E_NOBUF | !buffer_valid)
    & (dequeue = D_CELL | dequeue_circuit_choice = 0)
    & (dequeue != D_CELL | backlog[dequeue_circuit_choice])
    & (dequeue != D_FRAME | frame_ready())
  ==>
  begin
    clear_round();
    start_enqueue(kind, circuit, last, false, good);
    start_dequeue(dequeue, dequeue_circuit_choice);
    cycle := 0;
  end;
end;

-- management op and sweep step, taken in cycle 10
ruleset op: management_op_t; circuit: circuit_t; mode: mode_t; sweep: boolean; sweep_circuit_choice: circuit_t do
  rule "cycle 10: descriptor read for the sweep, management op accepted"
    cycle = 10
    & (op != M_NONE | (circuit = 0 & mode = CLOSED))
    & (op = M_MODE | mode = CLOSED)
    & (op != M_MODE | mode != CLOSED)
    & (sweep | sweep_circuit_choice = 0)
  ==>
  begin
    sweep_valid := sweep;
    if sweep then
      sweep_circuit := sweep_circuit_choice;
      sweep_read := descriptor_memory[sweep_circuit_choice];
    end;
    management_op := op;
    if op != M_NONE then
      management_circuit := circuit;
    end;
    if op = M_MODE then
      management_mode := mode;
    end;
    cycle := 11;
  end;
end;

rule "clock"
  cycle != LAST_CYCLE & cycle != 10
==>
var
  value: descriptor_t;
  mask: mask_t;
  n: count_t;
  slot: 0..1;
begin
  switch cycle

  case 0:
    -- enqueue: descriptor read, own link entry written
    if enqueue_kind = E_CELL | enqueue_kind = E_NOBUF then
      enqueue_read := descriptor_memory[enqueue_circuit];
    end;
    if enqueue_kind = E_CELL | enqueue_kind = E_REPLY then
      link_memory[enqueue_pointer].last := last_cell[enqueue_pointer];
      undefine link_memory[enqueue_pointer].next;
    end;

  case 1:
    if dequeue_kind = D_CELL then
      dequeue_read := descriptor_memory[dequeue_circuit];
    end;

  case 2:
    -- free of the cell dequeued in the previous round
    if pending_free_valid then
      if owner[pending_free] != O_STAGED then
        error "free of a cell that was not dequeued";
      end;
      free_one(pending_free);
      pending_free_valid := false;
      undefine pending_free;
    end;

  case 3:
    -- enqueue modify stage
    if enqueue_kind = E_REPLY then
      enqueue_action := A_REPLY;
    elsif enqueue_kind != E_NONE then
      value := enqueue_read;
      forward(value, enqueue_circuit);
      clear_mask(mask);
      n := value.count;
      enqueue_count := n;
      copy_cell(enqueue_tail, value.tail);
      if value.mode = CLOSED then
        enqueue_action := (enqueue_kind = E_CELL) ? A_DROP : A_NONE;
      elsif value.mode = CELLMODE then
        enqueue_action := (enqueue_kind = E_CELL) ? A_APPEND : A_NONE;
      elsif enqueue_oam then
        enqueue_action := A_DROP;
      elsif value.discard then
        enqueue_action := (enqueue_kind = E_CELL) ? A_DROP : A_NONE;
        if enqueue_last then
          value.discard := false;
          mask.discard := true;
        end;
      elsif enqueue_kind = E_NOBUF then
        enqueue_action := (n > 0) ? A_FREE_PARTIAL : A_NONE;
        copy_cell(enqueue_first, value.head);
        frame_cells := frame_cells - n;
        set_empty(value);
        value.discard := !enqueue_last;
        mask.head := true;
        mask.tail := true;
        mask.count := true;
        mask.discard := true;
      elsif !enqueue_last & frame_cells >= CAP then
        enqueue_action := A_CAP;
        enqueue_first := (n > 0) ? value.head : enqueue_pointer;
        frame_cells := frame_cells - n;
        set_empty(value);
        value.discard := true;
        mask.head := true;
        mask.tail := true;
        mask.count := true;
        mask.discard := true;
      elsif enqueue_last then
        enqueue_action := A_LAST;
        enqueue_first := (n > 0) ? value.head : enqueue_pointer;
        frame_cells := frame_cells - n;
        set_empty(value);
        mask.head := true;
        mask.tail := true;
        mask.count := true;
      else
        enqueue_action := A_APPEND;
        frame_cells := frame_cells + 1;
      end;
      if enqueue_action = A_APPEND then
        if n = 0 then
          value.head := enqueue_pointer;
          mask.head := true;
        end;
        value.tail := enqueue_pointer;
        value.count := n + 1;
        mask.tail := true;
        mask.count := true;
        owner[enqueue_pointer] := O_QUEUE;
        if value.mode = CELLMODE then
          order[enqueue_pointer] := queue_in[enqueue_circuit];
          cell_circuit[enqueue_pointer] := enqueue_circuit;
          queue_in[enqueue_circuit] := queue_in[enqueue_circuit] + 1;
        end;
      end;
      enqueue_write := value;
      enqueue_mask := mask;
      if mask.head | mask.tail | mask.count | mask.discard then
        load_forward(enqueue_circuit, value, mask);
      end;
    end;

  case 4:
    -- enqueue write-back, append link write; dequeue modify stage
    if enqueue_kind = E_CELL | enqueue_kind = E_NOBUF then
      write_descriptor(enqueue_circuit, enqueue_write, enqueue_mask);
    end;
    if (enqueue_action = A_APPEND | enqueue_action = A_CAP | enqueue_action = A_LAST) & enqueue_count > 0 then
      link_memory[enqueue_tail].next := enqueue_pointer;
    end;
    if enqueue_action = A_APPEND & enqueue_write.mode = CELLMODE then
      backlog[enqueue_circuit] := true;
    end;
    if dequeue_kind = D_CELL then
      value := dequeue_read;
      forward(value, dequeue_circuit);
      if value.mode != CELLMODE | value.count = 0 then
        error "dequeue of an empty or non-cell queue";
      end;
      dequeue_pointer := value.head;
      dequeue_count := value.count - 1;
      clear_mask(mask);
      mask.count := true;
      value.count := value.count - 1;
      if value.count = 0 then
        backlog[dequeue_circuit] := false;
        set_empty(value);
      end;
      dequeue_read := value;
      load_forward(dequeue_circuit, value, mask);
    end;

  case 5:
    if dequeue_kind = D_CELL then
      clear_mask(mask);
      mask.count := true;
      write_descriptor(dequeue_circuit, dequeue_read, mask);
      dequeue_link := link_memory[dequeue_pointer];
    elsif dequeue_kind = D_FRAME & dequeue_frame_last then
      dequeue_trailer := !isundefined(trailer_written[dequeue_pointer]);
    end;
    -- cycle 6 holds the crc and length checks and no memory access
    cycle := 6;

  case 7:
    -- end of the enqueue: splice, or push onto the free-list stack
    switch enqueue_action
    case A_DROP:
      free_one(enqueue_pointer);
    case A_FREE_PARTIAL:
      own_chain(enqueue_first, enqueue_count, O_FREE);
      push_chain(enqueue_first, enqueue_tail, enqueue_count);
    case A_CAP:
      own_chain(enqueue_first, enqueue_count + 1, O_FREE);
      push_chain(enqueue_first, enqueue_pointer, enqueue_count + 1);
    case A_LAST, A_REPLY:
      if enqueue_action = A_REPLY | enqueue_good then
        if enqueue_action = A_REPLY then
          own_chain(enqueue_pointer, 1, O_FRAME);
          enqueue_first := enqueue_pointer;
        else
          own_chain(enqueue_first, enqueue_count + 1, O_FRAME);
        end;
        trailer_written[enqueue_pointer] := true;
        if look_valid then
          link_memory[frame_tail].next := enqueue_first;
        else
          look_pointer := enqueue_first;
          look_valid := true;
        end;
        frame_tail := enqueue_pointer;
      else
        own_chain(enqueue_first, enqueue_count + 1, O_FREE);
        push_chain(enqueue_first, enqueue_pointer, enqueue_count + 1);
      end;
    else
    endswitch;

  case 8:
    -- frame look-ahead read; dequeue link data back
    if look_valid & !look[1].valid then
      look_read_valid := true;
      look_read_pointer := look_pointer;
      look_read_tail := (look_pointer = frame_tail);
      look_read_link := link_memory[look_pointer];
    end;
    if dequeue_kind = D_CELL then
      if owner[dequeue_pointer] != O_QUEUE then
        error "cell dequeue of a cell that is not queued";
      end;
      if order[dequeue_pointer] != 0 then
        error "cell out of order";
      end;
      -- positions in the ghost order move up by one
      for i: cell_t do
        if owner[i] = O_QUEUE & !isundefined(cell_circuit[i]) & i != dequeue_pointer then
          if cell_circuit[i] = dequeue_circuit then
            order[i] := order[i] - 1;
          end;
        end;
      end;
      queue_in[dequeue_circuit] := queue_in[dequeue_circuit] - 1;
      undefine order[dequeue_pointer];
      undefine cell_circuit[dequeue_pointer];
      if dequeue_count > 0 then
        clear_mask(mask);
        mask.head := true;
        value := dequeue_read;
        value.head := dequeue_link.next;
        dequeue_read := value;
        load_forward(dequeue_circuit, value, mask);
      end;
    end;
    if dequeue_kind = D_FRAME then
      if owner[dequeue_pointer] != O_FRAME then
        error "frame streamer sends a cell that is not on the frame queue";
      end;
      if order[dequeue_pointer] != 0 then
        error "frame cell out of order";
      end;
      if dequeue_frame_last != last_cell[dequeue_pointer] then
        error "frame boundary lost";
      end;
      if dequeue_frame_last & !dequeue_trailer then
        error "last cell of a frame read before its label was written";
      end;
      for i: cell_t do
        if owner[i] = O_FRAME & i != dequeue_pointer then
          order[i] := order[i] - 1;
        end;
      end;
      frame_in := frame_in - 1;
      undefine order[dequeue_pointer];
    end;
    if dequeue_kind != D_NONE then
      owner[dequeue_pointer] := O_STAGED;
      pending_free_valid := true;
      pending_free := dequeue_pointer;
    end;

  case 9:
    -- head fix-up of the dequeue; free-list pop read
    if dequeue_kind = D_CELL & dequeue_count > 0 then
      clear_mask(mask);
      mask.head := true;
      write_descriptor(dequeue_circuit, dequeue_read, mask);
    end;
    if !buffer_valid & free_count > 0 then
      pop_valid := true;
      pop_pointer := free_head;
      copy_cell(pop_next, link_memory[free_head].next);
    end;

  case 11:
    if management_op != M_NONE then
      management_read := descriptor_memory[management_circuit];
    end;
    if look_read_valid then
      slot := look[0].valid ? 1 : 0;
      look[slot].valid := true;
      look[slot].pointer := look_read_pointer;
      look[slot].last := look_read_link.last;
      -- tail rule: park at the tail; the next splice gives the following head
      if look_read_tail then
        look_valid := false;
        undefine look_pointer;
        undefine frame_tail;
      else
        look_pointer := look_read_link.next;
      end;
    end;

  case 12:
    if pop_valid then
      if owner[pop_pointer] != O_FREE then
        error "pop of a cell that is not free";
      end;
      owner[pop_pointer] := O_PREFETCH;
      buffer_valid := true;
      buffer_pointer := pop_pointer;
      free_count := free_count - 1;
      if free_count > 0 then
        free_head := pop_next;
      else
        undefine free_head;
      end;
      undefine link_memory[pop_pointer];
    end;

  case 13:
    -- sweep modify stage
    if sweep_valid then
      value := sweep_read;
      forward(value, sweep_circuit);
      if value.mode = FRAMEMODE & value.count > 0 then
        sweep_free := true;
        sweep_chain := value;
        frame_cells := frame_cells - value.count;
        set_empty(value);
        clear_mask(mask);
        mask.head := true;
        mask.tail := true;
        mask.count := true;
        sweep_read := value;
        load_forward(sweep_circuit, value, mask);
      end;
    end;

  case 14:
    if sweep_free then
      clear_mask(mask);
      mask.head := true;
      mask.tail := true;
      mask.count := true;
      write_descriptor(sweep_circuit, sweep_read, mask);
      own_chain(sweep_chain.head, sweep_chain.count, O_FREE);
      push_chain(sweep_chain.head, sweep_chain.tail, sweep_chain.count);
    end;
    -- management modify stage
    if management_op != M_NONE then
      value := management_read;
      forward(value, management_circuit);
      clear_mask(mask);
      if management_op = M_CLOSE then
        if value.count > 0 then
          management_free := true;
          management_chain := value;
          if value.mode = FRAMEMODE then
            frame_cells := frame_cells - value.count;
          end;
        end;
        set_empty(value);
        value.mode := CLOSED;
        value.discard := false;
        mask.head := true;
        mask.tail := true;
        mask.count := true;
        mask.mode := true;
        mask.discard := true;
      elsif management_op = M_MODE then
        if value.mode != management_mode & value.count = 0 then
          value.mode := management_mode;
          value.discard := false;
          mask.mode := true;
          mask.discard := true;
        end;
      end;
      management_read := value;
      management_mask := mask;
      undefine management_mode;
      if mask.head | mask.mode then
        load_forward(management_circuit, value, mask);
      end;
    end;

  case 15:
    if management_op != M_NONE then
      if management_op = M_CLOSE then
        backlog[management_circuit] := false;
      end;
      write_descriptor(management_circuit, management_read, management_mask);
      if management_free then
        own_chain(management_chain.head, management_chain.count, O_FREE);
        push_chain(management_chain.head, management_chain.tail, management_chain.count);
      end;
      if management_op = M_CLOSE then
        queue_in[management_circuit] := 0;
      end;
    end;
    -- cycles 16 to 22 hold the backlog search and no memory access; cycle 16 clears the forwarding register
    clear_round();
    forward_valid := false;
    undefine forward_circuit;
    undefine forward_mask;
    undefine forward_data;
    cycle := LAST_CYCLE;

  else
  endswitch;

  if cycle != LAST_CYCLE then
    cycle := cycle + 1;
  end;
end;

startstate
begin
  cycle := LAST_CYCLE;
  for c: circuit_t do
    undefine descriptor_memory[c];
    descriptor_memory[c].count := 0;
    descriptor_memory[c].mode := CLOSED;
    descriptor_memory[c].discard := false;
    backlog[c] := false;
    queue_in[c] := 0;
  end;
  undefine link_memory;
  for i: cell_t do
    if i < NCELL - 1 then
      link_memory[i].next := i + 1;
    end;
    link_memory[i].last := false;
    owner[i] := O_FREE;
  end;
  undefine trailer_written;
  undefine order;
  undefine last_cell;
  free_head := 0;
  free_count := NCELL;
  buffer_valid := false;
  undefine buffer_pointer;
  pending_free_valid := false;
  undefine pending_free;
  undefine frame_tail;
  look_valid := false;
  undefine look_pointer;
  for i: 0..1 do
    look[i].valid := false;
    undefine look[i].pointer;
    undefine look[i].last;
  end;
  frame_cells := 0;
  frame_in := 0;
  undefine cell_circuit;
  forward_valid := false;
  undefine forward_circuit;
  undefine forward_mask;
  undefine forward_data;
  clear_round();
end;

-- checks at the round boundary, when only the pending free is in flight

function lists_consistent(): boolean;
var
  seen: array [cell_t] of boolean;
  pointer: cell_t;
  n: count_t;
  done: boolean;
begin
  for i: cell_t do
    seen[i] := false;
  end;

  if free_count > 0 then
    pointer := free_head;
    for i: count_t do
      if i < free_count then
        if seen[pointer] | owner[pointer] != O_FREE then
          return false;
        end;
        seen[pointer] := true;
        if i < free_count - 1 then
          if isundefined(link_memory[pointer].next) then
            return false;
          end;
          pointer := link_memory[pointer].next;
        end;
      end;
    end;
  end;

  for c: circuit_t do
    n := descriptor_memory[c].count;
    if n > 0 then
      pointer := descriptor_memory[c].head;
      for i: count_t do
        if i < n then
          if seen[pointer] | owner[pointer] != O_QUEUE then
            return false;
          end;
          seen[pointer] := true;
          if i < n - 1 then
            if isundefined(link_memory[pointer].next) then
              return false;
            end;
            pointer := link_memory[pointer].next;
          end;
        end;
      end;
      if pointer != descriptor_memory[c].tail then
        return false;
      end;
    end;
  end;

  for i: 0..1 do
    if look[i].valid then
      if seen[look[i].pointer] | owner[look[i].pointer] != O_FRAME then
        return false;
      end;
      seen[look[i].pointer] := true;
    end;
  end;
  if look_valid then
    pointer := look_pointer;
    done := false;
    for i: count_t do
      if !done then
        if seen[pointer] | owner[pointer] != O_FRAME then
          return false;
        end;
        seen[pointer] := true;
        if pointer = frame_tail then
          done := true;
        else
          if isundefined(link_memory[pointer].next) then
            return false;
          end;
          pointer := link_memory[pointer].next;
        end;
      end;
    end;
    if !done then
      return false;
    end;
  end;

  for i: cell_t do
    if owner[i] = O_PREFETCH then
      if !buffer_valid | buffer_pointer != i then
        return false;
      end;
    elsif owner[i] = O_STAGED then
      if !pending_free_valid | pending_free != i then
        return false;
      end;
    elsif owner[i] = O_INGRESS then
      return false;
    elsif !seen[i] then
      return false;
    end;
  end;
  return true;
end;

function frame_cells_consistent(): boolean;
var n: count_t;
begin
  n := 0;
  for c: circuit_t do
    if descriptor_memory[c].mode = FRAMEMODE then
      n := n + descriptor_memory[c].count;
    end;
  end;
  return n = frame_cells;
end;

invariant "every cell in exactly one list or in flight"
  cycle = LAST_CYCLE -> lists_consistent();

invariant "cells held by unfinished frames"
  cycle = LAST_CYCLE -> (frame_cells_consistent() & frame_cells <= CAP);

invariant "backlog bit marks a non-empty cell queue"
  cycle = LAST_CYCLE ->
    forall c: circuit_t do
      backlog[c] = (descriptor_memory[c].mode = CELLMODE & descriptor_memory[c].count > 0)
    end;
