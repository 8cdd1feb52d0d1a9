-- -----------------------------------------------------------------------------
-- rx_align.m : deskew write, reference lane and row read, per cycle
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================

const
  LANES          : 3;
  LANES_PER_QUAD : 2;        -- lanes 0 and 1 read in cycle 0 of a row, lane 2 in cycle 1
  QUADS          : 2;
  PERIOD         : 11;       -- cadence of 2 words in 11 cycles, gaps of 5 and 6
  PERIOD_WORDS   : 2;
  ROWS           : 5;        -- payload rows per metaframe
  MFL            : 9;        -- sync, scrambler state, skip, ROWS payload, diagnostic
  DEPTH          : 4;        -- deskew entries per lane
  READ_DELAY     : 2;        -- edges from the reference lane's write to the row read
  OBSERVE_EDGES  : PERIOD;   -- reference search after the last first write
  OWN_LATENCY    : false;    -- latency from the lane's own write, not the row's last
  AGE_LIMIT      : 7;
  ALL_LANES      : 7;

type
  lane_t   : 0 .. LANES - 1;
  quad_t   : 0 .. QUADS - 1;
  mask_t   : 0 .. ALL_LANES;
  phase_t  : 0 .. PERIOD - 1;
  index_t  : 0 .. MFL - 1;
  row_t    : 0 .. ROWS - 1;
  addr_t   : 0 .. DEPTH - 1;
  age_t    : 0 .. AGE_LIMIT;
  count_t  : 0 .. 2 * PERIOD_WORDS + 2;
  align_t  : enum { SEARCH, OBSERVE, WAIT_FIRST, READ };

  -- Metaframe parity and row of the word held by a deskew entry.
  entry_t : record
    frame : boolean;
    row   : row_t;
  end;

  lane_state_t : record
    phase : phase_t;     -- position in the receive cadence
    index : index_t;     -- position of the next word in its metaframe
    frame : boolean;     -- metaframe parity
    age   : age_t;       -- edges since the last deskew write
    last  : entry_t;     -- row of the last deskew write
    table : array [addr_t] of entry_t;
    seen  : boolean;     -- first payload word written since search began
    count : count_t;     -- writes since that first payload word
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  lane          : array [lane_t] of lane_state_t;

  align         : align_t;
  candidate     : lane_t;
  reference     : lane_t;
  window        : 0 .. PERIOD;

  read_timer    : 0 .. READ_DELAY;
  read_armed    : boolean;
  read_quad     : 0 .. QUADS;      -- QUADS when no quad is read this edge
  read_row      : entry_t;
  row_age       : age_t;           -- edges from the row's last write to its read

  rx_mask_next  : mask_t;
  rx_mask       : mask_t;
  latency       : array [lane_t] of age_t;

-- =============================================================================
-- Helpers
-- =============================================================================

function lane_on(mask : mask_t; l : lane_t) : boolean;
var weight : 1 .. ALL_LANES + 1;
begin
  weight := 1;
  for i : lane_t do
    if i < l then
      weight := weight * 2;
    endif;
  endfor;
  return (mask / weight) % 2 = 1;
end;

function quad_of(l : lane_t) : quad_t;
begin
  return l / LANES_PER_QUAD;
end;

-- Cadence slots at floor(PERIOD * k / PERIOD_WORDS).
function word_slot(phase : phase_t) : boolean;
begin
  for k : 0 .. PERIOD_WORDS - 1 do
    if phase = (PERIOD * k) / PERIOD_WORDS then
      return true;
    endif;
  endfor;
  return false;
end;

function is_payload(index : index_t) : boolean;
begin
  return index >= 3 & index < 3 + ROWS;
end;

-- =============================================================================
-- Row read
-- =============================================================================

procedure read_quad_rows(q : quad_t);
var address : addr_t;
var measured : 0 .. AGE_LIMIT + QUADS + 1;
begin
  address := read_row.row % DEPTH;

  -- Row age is taken once per row, before the writes of this edge.
  if q = 0 then
    row_age := AGE_LIMIT;
    for l : lane_t do
      if lane[l].last.frame = read_row.frame & lane[l].last.row = read_row.row & lane[l].age < row_age then
        row_age := lane[l].age;
      endif;
    endfor;
    if read_row.row = 0 then
      rx_mask := rx_mask_next;
    endif;
  endif;

  for l : lane_t do
    if quad_of(l) = q then
      assert !isundefined(lane[l].table[address].row) "read of an entry never written";
      assert lane[l].table[address].frame = read_row.frame & lane[l].table[address].row = read_row.row "read found a stale or overwritten entry";

      if lane_on(rx_mask, l) & (!OWN_LATENCY | lane[l].last.frame = read_row.frame & lane[l].last.row = read_row.row) then
        if OWN_LATENCY then
          measured := lane[l].age + 1;
        else
          measured := row_age + q + 1;
        endif;
        if isundefined(latency[l]) then
          latency[l] := measured;
        else
          assert latency[l] = measured "lane output cycle changed after lock";
        endif;
      endif;
    endif;
  endfor;
end;

-- =============================================================================
-- Clock edge
-- =============================================================================

-- The announced mask may change only at a diagnostic word of lane 0; at every
-- other edge only the rule with announce = 0 is enabled.
ruleset announce : mask_t do
  rule "core_clk edge"
    announce = 0 | (lane[0].index = MFL - 1 & word_slot(lane[0].phase))
  ==>
  var wrote_first : array [lane_t] of boolean;
  var all_seen : boolean;
  var row : row_t;
  begin
    -- Ageing
    for l : lane_t do
      if lane[l].age < AGE_LIMIT then
        lane[l].age := lane[l].age + 1;
      endif;
    endfor;

    -- Reads see the table as it stands before this edge
    if read_quad < QUADS then
      read_quad_rows(read_quad);
      read_quad := read_quad + 1;
      if read_quad = QUADS then
        undefine read_row;
      endif;
    endif;
    if read_armed then
      read_timer := read_timer - 1;
      if read_timer = 0 then
        read_armed := false;
        read_quad := 0;
        read_quad_rows(0);
        read_quad := 1;
      endif;
    endif;

    -- Deskew writes
    for l : lane_t do
      wrote_first[l] := false;
      if word_slot(lane[l].phase) then
        if is_payload(lane[l].index) then
          row := lane[l].index - 3;
          lane[l].table[row % DEPTH].frame := lane[l].frame;
          lane[l].table[row % DEPTH].row := row;
          lane[l].last.frame := lane[l].frame;
          lane[l].last.row := row;
          lane[l].age := 0;
          wrote_first[l] := (row = 0);

          if align = SEARCH | align = OBSERVE then
            if row = 0 & !lane[l].seen then
              lane[l].seen := true;
              lane[l].count := 1;
            elsif lane[l].seen & lane[l].count < 2 * PERIOD_WORDS + 2 then
              lane[l].count := lane[l].count + 1;
            endif;
          endif;

          if align = READ & l = reference | align = WAIT_FIRST & l = reference & row = 0 then
            align := READ;
            read_armed := true;
            read_timer := READ_DELAY;
            read_row := lane[l].last;
          endif;
        endif;

        if announce != 0 & l = 0 then
          rx_mask_next := announce;
        endif;

        if lane[l].index = MFL - 1 then
          lane[l].index := 0;
          lane[l].frame := !lane[l].frame;
        else
          lane[l].index := lane[l].index + 1;
        endif;
      endif;
      lane[l].phase := (lane[l].phase + 1) % PERIOD;
    endfor;

    -- Reference lane choice
    switch align
    case SEARCH:
      all_seen := true;
      for l : lane_t do
        all_seen := all_seen & lane[l].seen;
      endfor;
      if all_seen then
        for l : lane_t do
          if wrote_first[l] & (align = SEARCH) then
            candidate := l;
            align := OBSERVE;
          endif;
        endfor;
        window := OBSERVE_EDGES;
      endif;

    case OBSERVE:
      for l : lane_t do
        if lane[l].count < lane[candidate].count then
          candidate := l;
        endif;
      endfor;
      window := window - 1;
      if window = 0 then
        reference := candidate;
        align := WAIT_FIRST;
        undefine candidate;
        for l : lane_t do
          undefine lane[l].seen;
          undefine lane[l].count;
        endfor;
      endif;
    endswitch;
  end;
endruleset;

-- =============================================================================
-- Start
-- =============================================================================

-- Lane 0 sets the time origin at cadence phase 0 and starts at either word
-- of the cadence pattern. Lanes 1 and 2 start at any phase and up to one word
-- ahead of or behind lane 0, which covers every sub-word skew.
ruleset start0 : 0 .. 1; phase1 : phase_t; skew1 : 0 .. 2; phase2 : phase_t; skew2 : 0 .. 2 do
  startstate "lanes start"
  begin
    for l : lane_t do
      lane[l].phase := 0;
      lane[l].index := start0;
      lane[l].frame := false;
      lane[l].age := AGE_LIMIT;
      undefine lane[l].last;
      undefine lane[l].table;
      lane[l].seen := false;
      lane[l].count := 0;
    endfor;

    lane[1].phase := phase1;
    lane[1].index := (start0 + skew1 + MFL - 1) % MFL;
    lane[1].frame := (start0 + skew1 = 0);
    lane[2].phase := phase2;
    lane[2].index := (start0 + skew2 + MFL - 1) % MFL;
    lane[2].frame := (start0 + skew2 = 0);

    align := SEARCH;
    undefine candidate;
    undefine reference;
    window := 0;
    read_timer := 0;
    read_armed := false;
    read_quad := QUADS;
    undefine read_row;
    undefine row_age;
    rx_mask_next := ALL_LANES;
    rx_mask := ALL_LANES;
    undefine latency;
  end;
endruleset;
