# sourced by the mutant proof scripts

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
