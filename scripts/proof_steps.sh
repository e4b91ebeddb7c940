# sourced by the proof scripts

# yosys commands that take a prepared model to an AIGER file for ABC
aiger_commands() {
  cat <<YOSYS
async2sync
setundef -undriven -anyseq
opt -fast
techmap
opt -fast
dffunmap
setundef -anyseq
aigmap
opt_clean
write_aiger -zinit $1
YOSYS
}

# ABC's pdr on an AIGER file within a processor limit: 0 proved, 1 asserted, 2 no answer
pdr() {
  prlimit --cpu="$4" yosys-abc -c "read_aiger $1; fold; strash; orpos; print_stats; pdr" > "$2" 2>&1 || true
  grep -E 'Property proved|was asserted|UNDECIDED' "$2" | sed "s/^/$3: /"
  grep -q 'Property proved' "$2" && return 0
  grep -q 'was asserted' "$2" && return 1
  return 2
}

# the last count of an equivalence step and the first pairs that it left open
equiv_summary() {
  grep -E 'Of those cells' "$1" | tail -1 | sed 's/^ */step: /'
  grep -E 'Unproven \$equiv' "$1" | sed 's/.*: \\/step: unproven \\/' | sort -u | head -"$2"
}

# the first cycle of a trace from sat -show-outputs on a miter in which an output parts
counterexample() {
  awk '/model found: FAIL/ { found = 1 }
    found && $2 ~ /^\\g(old|ate)_/ { value[$1, substr($2, 2)] = $NF }
    found && $2 == "\\trigger" && $NF == 1 && (!first || $1 < first) { first = $1 }
    END {
      for (key in value) {
        split(key, part, SUBSEP)
        if (part[1] == first && part[2] ~ /^gold_/ && value[key] "" != value[first, "gate_" substr(part[2], 6)] "")
          names = names " " substr(part[2], 6)
      }
      printf "counterexample: cycle %d after the reset cycle, outputs%s\n", first - 1, names
    }' "$1"
}

# the integrated clock gate as its library function, a latch open while CLK is low and an AND
gate_cell_model() {
  cat <<'VERILOG'
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
VERILOG
}
