const
  BINS: 3;
  VERSIONS: 4;          -- distinct blend results before one repeats
  FORWARD_DEPTH: 3;     -- write registers the blend can take rho from (W, W2, W3)

type
  Bin: scalarset(BINS);

  -- Rho 0 stands for rho = 0. A blend moves a bin to the next of 1 .. VERSIONS,
  -- so a read that misses up to three writes always shows a different value.
  Rho: 0 .. VERSIONS;

  Request: record
    valid: boolean;
    bin: Bin;
    expect: Rho;        -- reference rho before this cluster
  end;

  Stage: record
    valid: boolean;
    bin: Bin;
    match_w: boolean;   -- blend takes rho from W
    match_w2: boolean;
    match_w3: boolean;
    read: boolean;      -- port 1 read issued
    bin_valid: boolean; -- valid bit at the read
    expect: Rho;
  end;

  Result: record
    valid: boolean;
    bin: Bin;
    rho: Rho;
    expect: Rho;
  end;

var
  -- PIPELINE
  request: Request;     -- edge 4
  stage5: Stage;
  stage6: Stage;
  w: Result;            -- edge 7, drives port 0
  w2: Result;
  w3: Result;
  read_data: Rho;       -- loaded at edge 6

  -- SRAM AND VALID VECTOR
  memory: array [Bin] of Rho;
  dout: Rho;            -- port 1 output after the falling edge
  bin_valid: array [Bin] of boolean;

  -- IN-ORDER REFERENCE
  reference: array [Bin] of Rho;

function Blend(rho: Rho): Rho;
begin
  return rho % VERSIONS + 1;
end;

function Stored(bin: Bin): Rho;
begin
  return bin_valid[bin] ? memory[bin] : 0;
end;

function Pending(bin: Bin): boolean;
begin
  return (request.valid & request.bin = bin)
       | (stage5.valid & stage5.bin = bin)
       | (stage6.valid & stage6.bin = bin)
       | (w.valid & w.bin = bin);
end;

function Empty(): boolean;
begin
  return !request.valid & !stage5.valid & !stage6.valid
       & !w.valid & !w2.valid & !w3.valid;
end;

-- The SRAM keeps its words through rst_n, but with every valid bit clear no
-- cluster may use them, so they become undefined here and any use is reported.
procedure Reset();
begin
  undefine request;
  request.valid := false;
  undefine stage5;
  stage5.valid := false;
  undefine stage6;
  stage6.valid := false;
  undefine w;
  w.valid := false;
  undefine w2;
  w2.valid := false;
  undefine w3;
  w3.valid := false;
  undefine read_data;
  undefine dout;
  for bin: Bin do
    undefine memory[bin];
    bin_valid[bin] := false;
    reference[bin] := 0;
  end;
end;

-- Every register except the request register, at one rising edge. The SRAM
-- takes both ports at this edge and performs them at the following falling
-- edge, which is folded into the same step.
procedure ClockEdge();
var
  next5: Stage;
  next_w: Result;
  source: Rho;
begin
  -- MATCH FLAGS AND READ ENABLE
  undefine next5;
  next5.valid := request.valid;
  if request.valid then
    next5.bin := request.bin;
    next5.expect := request.expect;
    next5.match_w := stage5.valid & stage5.bin = request.bin;
    next5.match_w2 := stage6.valid & stage6.bin = request.bin;
    next5.match_w3 := FORWARD_DEPTH >= 3 & w.valid & w.bin = request.bin;
    next5.read := !(next5.match_w | next5.match_w2 | next5.match_w3);
    next5.bin_valid := bin_valid[request.bin];
  end;

  -- BLEND
  undefine next_w;
  next_w.valid := stage6.valid;
  if stage6.valid then
    if stage6.match_w then
      source := w.rho;
    elsif stage6.match_w2 then
      source := w2.rho;
    elsif stage6.match_w3 then
      source := w3.rho;
    elsif stage6.bin_valid then
      assert !isundefined(read_data) "blend used undefined read data";
      source := read_data;
    else
      source := 0;
    end;
    assert source = stage6.expect "blend differs from the in-order reference";
    next_w.bin := stage6.bin;
    next_w.rho := Blend(source);
    next_w.expect := stage6.expect;
  end;

  -- READ DATA REGISTER
  if stage5.valid & stage5.read & !isundefined(dout) then
    read_data := dout;
  else
    undefine read_data;
  end;

  -- PORT 1 READ
  -- A write of the same word taken at this edge leaves the read data undefined.
  undefine dout;
  if next5.valid & next5.read then
    if !(w.valid & w.bin = request.bin) & !isundefined(memory[request.bin]) then
      dout := memory[request.bin];
    end;
  end;

  -- PORT 0 WRITE
  if w.valid then
    memory[w.bin] := w.rho;
    bin_valid[w.bin] := true;
    assert Stored(w.bin) = Blend(w.expect) "stored word differs from the in-order reference";
  end;

  -- SHIFT
  w3 := w2;
  w2 := w;
  w := next_w;
  stage6 := stage5;
  stage5 := next5;
end;

startstate "after reset"
begin
  Reset();
end;

-- CLUSTER TRAFFIC
rule "no request"
begin
  ClockEdge();
  undefine request;
  request.valid := false;
end;

ruleset bin: Bin do
  rule "request"
  begin
    ClockEdge();
    request.valid := true;
    request.bin := bin;
    request.expect := reference[bin];
    reference[bin] := Blend(reference[bin]);
  end;
end;

-- RESET
rule "rst_n low"
begin
  Reset();
end;

-- DENSITY WINDOW WRITE
ruleset bin: Bin; value: Rho do
  rule "window write"
    Empty()
  ==>
  begin
    memory[bin] := value;
    bin_valid[bin] := true;
    reference[bin] := value;
  end;
end;

-- PROPERTIES
invariant "idle bins hold the reference rho"
  forall bin: Bin do
    Pending(bin) | Stored(bin) = reference[bin]
  end;
