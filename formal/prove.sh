#!/bin/sh
# Equivalence proof of one RTL mutant against the unit as written, by the model checker.
#
# usage: formal/prove.sh OUT_DIR EXPECT UNIT_FILE LINE FROM TO MITER TOP [READ_OPTION...]
#   EXPECT   proved: the mutant must be proved equivalent; differs: a counterexample must be found (the
#            check's own fault case). Anything else, an undecided run among them, fails.
#   LINE     the line of UNIT_FILE in which FROM is replaced by TO; the copy is renamed <unit>_mutant
#   MITER    the proof top, which instantiates the unit as u_written and the copy as u_mutant
# The RTL sources are read from rtl/; PROOF_SECONDS bounds the search.
set -u
out=$1; expect=$2; unit_file=$3; line=$4; from=$5; to=$6; miter=$7; top=$8
shift 8
seconds=${PROOF_SECONDS:-900}
unit=$(basename "$unit_file" .sv)

fail() { echo "proof $top: FAIL $*" | tee "$out/result.txt"; exit 1; }

rm -rf "$out" && mkdir -p "$out" || exit 1

# the mutant: one line changed, and the module renamed
sed -e "s/^module $unit\\b/module ${unit}_mutant/" -e "${line}s/$from/$to/" "$unit_file" > "$out/${unit}_mutant.sv"
changed=$(diff "$unit_file" "$out/${unit}_mutant.sv" | grep -c '^>')
[ "$changed" -eq 2 ] || fail "the mutant differs from $unit_file in $changed lines, not the module line and line $line"

yosys -q -l "$out/read.log" -p "read_slang --top $top $* rtl/cas_pkg.sv rtl/clock_gate.sv formal/icg_model.sv \
    $unit_file $out/${unit}_mutant.sv formal/$miter; hierarchy -top $top; proc; flatten; memory; opt_clean; dffunmap; \
    write_json $out/read.json" > /dev/null 2>&1 || fail "reading the sources, see $out/read.log"
python3 formal/ungate.py "$out/read.json" "$out/single_clock.json" "$top" ICGx1_ASAP7_75t_R \
    --share-start u_written u_mutant > "$out/ungate.log" 2>&1 || fail "$(tail -1 "$out/ungate.log")"
yosys -q -l "$out/aiger.log" -p "read_json $out/single_clock.json; hierarchy -top $top; chformal -lower; \
    prep -top $top; async2sync; dffunmap; opt_clean; techmap; opt -fast -nodffe -nosdff; abc -g AND; opt_clean; \
    dffunmap; write_aiger -zinit -map $out/miter.aim $out/miter.aig" > /dev/null 2>&1 \
    || fail "writing the miter, see $out/aiger.log"

# With PROOF_ENGINE=induction the SMT checker runs instead, on the word-level netlist: a two-cycle bounded
# check from the start state and an induction of one cycle, both in the time bound. This is for miters
# whose invariant relates counters by an offset, which the bit-level engines do not decide in time.
if [ "${PROOF_ENGINE:-}" = induction ]; then
    yosys -q -l "$out/smt2.log" -p "read_json $out/single_clock.json; hierarchy -top $top; prep -top $top; \
        async2sync; dffunmap; write_smt2 -wires $out/miter.smt2" > /dev/null 2>&1 \
        || fail "writing the SMT model, see $out/smt2.log"
    timeout $seconds yosys-smtbmc -s yices --presat --unroll --noprogress -i -t 1 "$out/miter.smt2" \
        > "$out/check.step.log" 2>&1 &
    step=$!
    timeout $seconds yosys-smtbmc -s yices --presat --unroll --noprogress -t 2 "$out/miter.smt2" \
        > "$out/check.base.log" 2>&1
    # a counterexample from the start state settles it
    grep -q 'Assert failed' "$out/check.base.log" && kill $step 2> /dev/null
    wait $step
    if grep -q 'Assert failed' "$out/check.base.log"; then
        found=differs
        line="$(grep -m1 -o 'Assert failed.*' "$out/check.base.log") in step $(grep -o 'assertions in step [0-9]*' \
            "$out/check.base.log" | tail -1 | grep -o '[0-9]*$')"
    elif grep -qi 'status: passed' "$out/check.base.log" && grep -q 'Temporal induction successful' \
            "$out/check.step.log"; then
        found=proved
        line=$(grep -m1 -o 'Temporal induction successful.*' "$out/check.step.log")
    else
        fail "no answer from the induction, see $out/check.base.log and $out/check.step.log"
    fi
    [ "$found" = "$expect" ] || fail "expected $expect, the check found $found; see $out/check.*.log"
    echo "proof $top: PASS $found by induction ($line)" | tee "$out/result.txt"
    exit 0
fi

# every assertion is ORed into one output and the first-cycle assumption is folded in. The sequential
# equivalence engine (register correspondence, then its own sequence of engines) runs first; where it
# gives no answer, property directed reachability takes over.
found=
for engine in dprove pdr; do
    if [ $engine = dprove ]; then
        command="&get; &scorr; &put; print_stats; dprove"
    else
        command="pdr -T $seconds"
    fi
    # in the output folder, where an engine leaves its unsolved miter
    (cd "$out" && timeout $((seconds + 60)) yosys-abc -c "read_aiger miter.aig; fold; orpos; strash; print_stats; \
        $command") > "$out/check.$engine.log" 2>&1
    status=$?
    if grep -q '^Property proved\|^Networks are equivalent' "$out/check.$engine.log"; then
        found=proved
    elif grep -q 'was asserted in frame' "$out/check.$engine.log"; then
        found=differs
    fi
    [ -n "$found" ] && break
    echo "engine $engine: no answer (exit $status)" >> "$out/engines.log"
done
[ -n "$found" ] || fail "no answer from either engine, see $out/check.*.log"
[ "$found" = "$expect" ] || fail "expected $expect, the check found $found; see $out/check.$engine.log"
echo "proof $top: PASS $found by $engine ($(grep -E '^Property proved|^Networks are equivalent|was asserted in frame' \
    "$out/check.$engine.log" | head -1))" \
    | tee "$out/result.txt"
