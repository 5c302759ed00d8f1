const
  QUEUES: 2;
  SLOTS: 2;
  REGION: 5;
  MAX_LINES: 4;

  -- four in the design; the scheduler only tests for a credit, and two
  -- already give every stall and return pattern
  CREDITS: 2;

  -- a 64-byte block shrunk to 2 lines, the 8-line lead to 2 lines
  BLOCK: 2;
  LEAD: 2;

  IDLE: 0;
  WRITE_LINE: 1;
  WRITE_LAST: 2;
  POST_OPEN: 3;
  POST_LAST: 4;

type
  queue_t: 0..QUEUES-1;
  slot_t: 0..SLOTS-1;
  line_t: 0..REGION-1;
  count_t: 0..MAX_LINES;
  frames_t: 0..SLOTS;
  lines_t: 0..REGION;
  credit_t: 0..CREDITS;
  action_t: 0..4;

  descriptor_t: record
    start: line_t;
    length: count_t;
    closed: boolean;
  end;

  line_state_t: record
    unread: boolean;
    index: slot_t;
    offset: count_t;
  end;

  context_t: record
    valid: boolean;
    index: slot_t;
    word: descriptor_t;
    sent: count_t;
    started: boolean;
    late: boolean;
  end;

  prefetch_t: record
    valid: boolean;
    index: slot_t;
    word: descriptor_t;
  end;

  read_t: record
    valid: boolean;
    queue: queue_t;
    index: slot_t;
    word: descriptor_t;
    collided: boolean;
    forwarded: boolean;
  end;

var
  -- writer
  write_line: array [queue_t] of line_t;
  write_index: array [queue_t] of slot_t;
  held_frames: array [queue_t] of frames_t;
  held_lines: array [queue_t] of lines_t;
  open_valid: boolean;
  open_queue: queue_t;
  open_index: slot_t;
  open_lines: count_t;

  -- registered open-lines progress
  view_valid: boolean;
  view_queue: queue_t;
  view_index: slot_t;
  view_lines: count_t;

  -- registered release
  release_valid: boolean;
  release_queue: queue_t;
  release_lines: lines_t;

  buffer: array [queue_t] of array [line_t] of line_state_t;
  store: array [queue_t] of array [slot_t] of descriptor_t;

  -- scheduler
  context: array [queue_t] of context_t;
  prefetch: array [queue_t] of prefetch_t;
  read: read_t;
  waiting: array [queue_t] of frames_t;
  read_index: array [queue_t] of slot_t;
  credits: credit_t;
  fragment_valid: boolean;
  fragment_queue: queue_t;

  -- checker
  expect_index: array [queue_t] of slot_t;
  preempted_valid: boolean;
  preempted_queue: queue_t;

function next_line(line: line_t): line_t;
begin
  if line = REGION - 1 then
    return 0;
  end;
  return line + 1;
end;

function next_slot(index: slot_t): slot_t;
begin
  return (index + 1) % SLOTS;
end;

function written(queue: queue_t): count_t;
begin
  if context[queue].word.closed then
    return context[queue].word.length;
  end;
  if view_valid & view_queue = queue & view_index = context[queue].index then
    return view_lines;
  end;
  return 0;
end;

function ready(queue: queue_t): boolean;
begin
  return context[queue].valid & !context[queue].late
         & context[queue].sent < written(queue);
end;

function firm(queue: queue_t): boolean;
begin
  return ready(queue)
         & (context[queue].word.closed | written(queue) - context[queue].sent >= LEAD);
end;

function writer_allows(action: action_t; queue: queue_t): boolean;
var
  free_lines: lines_t;
  frames: frames_t;
begin
  free_lines := REGION - held_lines[queue];
  frames := held_frames[queue];
  if release_valid & release_queue = queue then
    free_lines := free_lines + release_lines;
    frames := frames - 1;
  end;
  -- only a post has a target queue; the other actions fire with target 0
  switch action
  case IDLE:
    return queue = 0;
  case WRITE_LINE:
    return queue = 0 & open_valid & open_lines < MAX_LINES - 1;
  case WRITE_LAST:
    return queue = 0 & open_valid;
  else
    return !open_valid & free_lines >= MAX_LINES & frames < SLOTS;
  end;
end;

procedure check_line(queue: queue_t; line: line_t; index: slot_t; offset: count_t);
begin
  if !buffer[queue][line].unread
     | buffer[queue][line].index != index
     | buffer[queue][line].offset != offset then
    error "line read before its frame wrote it";
  end;
end;

procedure free_line(queue: queue_t; line: line_t);
begin
  undefine buffer[queue][line];
  buffer[queue][line].unread := false;
end;

startstate "reset"
begin
  for queue: queue_t do
    undefine write_line[queue];
    write_index[queue] := 0;
    held_frames[queue] := 0;
    held_lines[queue] := 0;
    for line: line_t do
      free_line(queue, line);
    end;
    for index: slot_t do
      undefine store[queue][index];
    end;
    undefine context[queue];
    context[queue].valid := false;
    undefine prefetch[queue];
    prefetch[queue].valid := false;
    waiting[queue] := 0;
    read_index[queue] := 0;
    expect_index[queue] := 0;
  end;
  open_valid := false;
  undefine open_queue;
  undefine open_index;
  undefine open_lines;
  view_valid := false;
  undefine view_queue;
  undefine view_index;
  undefine view_lines;
  release_valid := false;
  undefine release_queue;
  undefine release_lines;
  undefine read;
  read.valid := false;
  credits := CREDITS;
  fragment_valid := false;
  undefine fragment_queue;
  preempted_valid := false;
  undefine preempted_queue;
end;

-- one firing is one clk_core cycle, and the parameters are the inputs of the
-- cycle: the writer's action, a returned credit and the deadline passing
ruleset action: action_t; target: queue_t; credit_back: boolean; deadline: boolean do
  rule "cycle"
    writer_allows(action, target)
    & (!credit_back | credits < CREDITS)
    & (!deadline | context[1].valid & !context[1].started & !context[1].late)
  ==>
  var
    issue_valid: boolean;
    issue_queue: queue_t;
    issue_line: line_t;
    frame_done: boolean;
    fragment_end: boolean;
    drop_valid: boolean;
    return_valid: boolean;
    return_queue: queue_t;
    return_word: descriptor_t;
    fetch_valid: boolean;
    fetch_queue: queue_t;
    fetch_index: slot_t;
    fetch_word: descriptor_t;
    post_valid: boolean;
    post_queue: queue_t;
    post_index: slot_t;
    post_word: descriptor_t;
    back_valid: boolean;
    back_queue: queue_t;
    back_index: slot_t;
    back_length: count_t;
    freed: boolean;
    prefetched: boolean;
    freed_lines: lines_t;
    next_context: context_t;
    line: line_t;
    sent: count_t;
  begin
    undefine issue_queue;
    undefine issue_line;
    undefine return_queue;
    undefine return_word;
    undefine fetch_queue;
    undefine fetch_index;
    undefine fetch_word;
    undefine post_queue;
    undefine post_index;
    undefine post_word;
    undefine back_queue;
    undefine back_index;
    undefine back_length;
    undefine next_context;
    undefine freed_lines;

    -- release of the last cycle reaches the writer
    if release_valid then
      held_frames[release_queue] := held_frames[release_queue] - 1;
      held_lines[release_queue] := held_lines[release_queue] - release_lines;
      if held_frames[release_queue] = 0 then
        undefine write_line[release_queue];
      end;
      release_valid := false;
      undefine release_queue;
      undefine release_lines;
    end;

    -- arbitration from registered state
    issue_valid := false;
    if credits > 0 then
      if fragment_valid then
        if ready(fragment_queue) then
          issue_valid := true;
          issue_queue := fragment_queue;
        end;
      elsif firm(0) then
        issue_valid := true;
        issue_queue := 0;
      elsif firm(1) then
        issue_valid := true;
        issue_queue := 1;
      elsif ready(0) then
        issue_valid := true;
        issue_queue := 0;
      elsif ready(1) then
        issue_valid := true;
        issue_queue := 1;
      end;
    end;

    -- issued line
    frame_done := false;
    fragment_end := false;
    if issue_valid then
      sent := context[issue_queue].sent;
      if sent = 0 & context[issue_queue].index != expect_index[issue_queue] then
        error "frame sent out of queue order";
      end;
      if !fragment_valid & preempted_valid then
        if issue_queue >= preempted_queue then
          error "pre-empted fragment followed by a queue of no higher priority";
        end;
        preempted_valid := false;
        undefine preempted_queue;
      end;
      issue_line := (context[issue_queue].word.start + sent) % REGION;
      check_line(issue_queue, issue_line, context[issue_queue].index, sent);
      frame_done := context[issue_queue].word.closed
                    & sent + 1 = context[issue_queue].word.length;
      if frame_done then
        freed_lines := context[issue_queue].word.length;
      end;
      cover !fragment_valid & sent > 0 "pre-empted frame resumed";
      if !frame_done & (sent + 1) % BLOCK = 0 & issue_queue = 1 & firm(0) then
        cover true "pre-emption at a block boundary";
        fragment_end := true;
        preempted_valid := true;
        preempted_queue := issue_queue;
      end;
      if fragment_end & (sent + 1) % BLOCK != 0 then
        error "fragment ended with the incomplete flag inside a block";
      end;
    end;

    -- late drop once closed, in a cycle without another release
    drop_valid := context[1].valid & context[1].late & context[1].word.closed
                  & !(issue_valid & frame_done);
    if drop_valid then
      cover true "late drop";
      freed_lines := context[1].word.length;
      if context[1].index != expect_index[1] then
        error "late frame dropped out of queue order";
      end;
      line := context[1].word.start;
      for offset: count_t do
        if offset < context[1].word.length then
          check_line(1, line, context[1].index, offset);
          line := next_line(line);
        end;
      end;
    end;

    -- prefetch return, with the data read in the last cycle
    return_valid := read.valid;
    if return_valid then
      return_queue := read.queue;
      if read.forwarded then
        return_word := read.word;
      elsif read.collided then
        error "descriptor read in the cycle of its write used without forwarding";
      else
        return_word := read.word;
      end;
    end;

    -- prefetch read, one over all queues, lowest queue first
    fetch_valid := false;
    for queue: queue_t do
      if !fetch_valid & !prefetch[queue].valid & waiting[queue] > 0
         & !(read.valid & read.queue = queue) then
        fetch_valid := true;
        fetch_queue := queue;
        fetch_index := read_index[queue];
        fetch_word := store[queue][fetch_index];
      end;
    end;

    -- writer
    post_valid := false;
    back_valid := false;
    switch action
    case WRITE_LINE, WRITE_LAST:
      line := write_line[open_queue];
      if buffer[open_queue][line].unread then
        error "line overwritten before it was read";
      end;
      buffer[open_queue][line].unread := true;
      buffer[open_queue][line].index := open_index;
      buffer[open_queue][line].offset := open_lines;
      write_line[open_queue] := next_line(line);
      held_lines[open_queue] := held_lines[open_queue] + 1;
      open_lines := open_lines + 1;
      if action = WRITE_LAST then
        back_valid := true;
        back_queue := open_queue;
        back_index := open_index;
        back_length := open_lines;
        store[open_queue][open_index].closed := true;
        store[open_queue][open_index].length := open_lines;
        open_valid := false;
        undefine open_queue;
        undefine open_index;
        undefine open_lines;
      end;
    case POST_OPEN, POST_LAST:
      if held_frames[target] = 0 then
        write_line[target] := 0;
      end;
      line := write_line[target];
      if buffer[target][line].unread then
        error "line overwritten before it was read";
      end;
      buffer[target][line].unread := true;
      buffer[target][line].index := write_index[target];
      buffer[target][line].offset := 0;
      post_valid := true;
      post_queue := target;
      post_index := write_index[target];
      post_word.start := line;
      post_word.closed := action = POST_LAST;
      if action = POST_LAST then
        post_word.length := 1;
      else
        post_word.length := MAX_LINES;
        open_valid := true;
        open_queue := target;
        open_index := post_index;
        open_lines := 1;
      end;
      store[target][post_index] := post_word;
      write_line[target] := next_line(line);
      write_index[target] := next_slot(post_index);
      held_frames[target] := held_frames[target] + 1;
      held_lines[target] := held_lines[target] + 1;
    end;

    -- lines read or dropped are free after the writer has checked them
    if issue_valid then
      free_line(issue_queue, issue_line);
    end;
    if drop_valid then
      line := context[1].word.start;
      for offset: count_t do
        if offset < context[1].word.length then
          free_line(1, line);
          line := next_line(line);
        end;
      end;
    end;

    -- write-back forwarding in the return cycle
    if back_valid & return_valid & return_queue = back_queue & read.index = back_index then
      cover true "write-back in the return cycle of its prefetch read";
      return_word.closed := true;
      return_word.length := back_length;
    end;

    -- next state of each queue
    for queue: queue_t do
      next_context := context[queue];
      prefetched := prefetch[queue].valid;
      freed := issue_valid & issue_queue = queue & frame_done | drop_valid & queue = 1;
      if issue_valid & issue_queue = queue then
        next_context.sent := next_context.sent + 1;
        next_context.started := true;
      end;
      if back_valid & back_queue = queue then
        cover prefetch[queue].valid & prefetch[queue].index = back_index & (!next_context.valid | freed)
          "write-back at the load edge";
        if next_context.valid & next_context.index = back_index then
          next_context.word.closed := true;
          next_context.word.length := back_length;
        end;
        if prefetch[queue].valid & prefetch[queue].index = back_index then
          prefetch[queue].word.closed := true;
          prefetch[queue].word.length := back_length;
        end;
      end;
      if freed then
        expect_index[queue] := next_slot(expect_index[queue]);
        undefine next_context;
        next_context.valid := false;
      end;

      -- load edge from the prefetch register
      if !next_context.valid & prefetch[queue].valid then
        next_context.valid := true;
        next_context.index := prefetch[queue].index;
        next_context.word := prefetch[queue].word;
        next_context.sent := 0;
        next_context.started := false;
        next_context.late := false;
        undefine prefetch[queue];
        prefetch[queue].valid := false;
      end;

      if return_valid & return_queue = queue then
        if prefetch[queue].valid then
          error "prefetch return into a full prefetch register";
        end;
        prefetch[queue].valid := true;
        prefetch[queue].index := read.index;
        prefetch[queue].word := return_word;
        read_index[queue] := next_slot(read.index);
        waiting[queue] := waiting[queue] - 1;
      end;

      -- post bypass into an idle queue
      if post_valid & post_queue = queue then
        if !context[queue].valid & !prefetched & waiting[queue] = 0
           & !(read.valid & read.queue = queue) then
          cover true "post bypass into an idle context";
          next_context.valid := true;
          next_context.index := post_index;
          next_context.word := post_word;
          next_context.sent := 0;
          next_context.started := false;
          next_context.late := false;
          read_index[queue] := next_slot(post_index);
        else
          waiting[queue] := waiting[queue] + 1;
        end;
      end;

      if deadline & queue = 1 & !freed & !(issue_valid & issue_queue = 1) then
        next_context.late := true;
      end;
      context[queue] := next_context;
    end;

    -- read register, with write-back forwarding in the issue cycle
    if fetch_valid then
      read.valid := true;
      read.queue := fetch_queue;
      read.index := fetch_index;
      read.word := fetch_word;
      read.collided := back_valid & back_queue = fetch_queue & back_index = fetch_index
                       | post_valid & post_queue = fetch_queue & post_index = fetch_index;
      read.forwarded := false;
      if back_valid & back_queue = fetch_queue & back_index = fetch_index then
        cover true "write-back in the issue cycle of its prefetch read";
        read.forwarded := true;
        read.word.closed := true;
        read.word.length := back_length;
      end;
    else
      undefine read;
      read.valid := false;
    end;

    -- release, open-lines progress and credits
    if issue_valid & frame_done then
      release_valid := true;
      release_queue := issue_queue;
      release_lines := freed_lines;
    elsif drop_valid then
      release_valid := true;
      release_queue := 1;
      release_lines := freed_lines;
    end;
    view_valid := open_valid;
    if open_valid then
      view_queue := open_queue;
      view_index := open_index;
      view_lines := open_lines;
    else
      undefine view_queue;
      undefine view_index;
      undefine view_lines;
    end;
    credits := credits - (issue_valid ? 1 : 0) + (credit_back ? 1 : 0);
    if issue_valid & !frame_done & !fragment_end then
      fragment_valid := true;
      fragment_queue := issue_queue;
    elsif issue_valid then
      fragment_valid := false;
      undefine fragment_queue;
    end;
  end;
endruleset;

invariant "writer and scheduler count the same frames"
  forall queue: queue_t do
    held_frames[queue] = waiting[queue]
      + (context[queue].valid ? 1 : 0) + (prefetch[queue].valid ? 1 : 0)
      + (release_valid & release_queue = queue ? 1 : 0)
  end;

invariant "an open context or prefetch register is the writer's open frame"
  forall queue: queue_t do
    (context[queue].valid & !context[queue].word.closed
      -> open_valid & open_queue = queue & open_index = context[queue].index)
    & (prefetch[queue].valid & !prefetch[queue].word.closed
      -> open_valid & open_queue = queue & open_index = prefetch[queue].index)
  end;

invariant "a closed descriptor has the written-back length"
  forall queue: queue_t do
    (context[queue].valid & context[queue].word.closed
      -> store[queue][context[queue].index].closed
         & store[queue][context[queue].index].length = context[queue].word.length)
    & (prefetch[queue].valid & prefetch[queue].word.closed
      -> store[queue][prefetch[queue].index].closed
         & store[queue][prefetch[queue].index].length = prefetch[queue].word.length)
  end;

invariant "a late frame has not started"
  context[1].valid & context[1].late -> !context[1].started;
