#!/bin/sh
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/unit}
MODEL=${REFERENCE_MODEL:-$ROOT/model/cpf_model.py}
SEED=${SEED:-1}

mkdir -p "$OUT"
python3 "$ROOT/tests/unit/gen_vectors.py" --model "$MODEL" --seed "$SEED" --out "$OUT/vectors"
python3 "$ROOT/tests/unit/gen_vectors.py" --model "$MODEL" --seed "$SEED" --out "$OUT/corrupt" --corrupt

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module cpf_arith_tb --Mdir "$OUT/obj" -o cpf_arith_tb \
    "$ROOT/rtl/cpf_pkg.sv" "$ROOT/tests/unit/icg_model.sv" \
    "$ROOT"/rtl/cpf_stage_delay.sv "$ROOT"/rtl/cpf_clock_gate.sv \
    "$ROOT"/rtl/cpf_sincos.sv "$ROOT"/rtl/cpf_lane_*.sv "$ROOT"/rtl/cpf_pair_lane.sv \
    "$ROOT"/rtl/cpf_point_match.sv "$ROOT"/rtl/cpf_pointing.sv \
    "$ROOT/tests/unit/cpf_arith_tb.sv" > "$OUT/build.log"

status=0
for run in "plain:" "stalls:+stalls"; do
    name=${run%%:*}
    plusargs=${run#*:}
    "$OUT/obj/cpf_arith_tb" +vectors="$OUT/vectors" $plusargs > "$OUT/$name.log" 2>&1 || true
    if grep -q '^UNIT PASS$' "$OUT/$name.log"; then
        echo "$name: pass ($(grep 'lane vectors' "$OUT/$name.log" | tail -n 1))"
    else
        echo "$name: FAIL (see $OUT/$name.log)"
        status=1
    fi
done

"$OUT/obj/cpf_arith_tb" +vectors="$OUT/corrupt" > "$OUT/corrupt.log" 2>&1 || true
if grep -q '^UNIT PASS$' "$OUT/corrupt.log"; then
    echo "corrupted vectors: passed, so the bench misses errors"
    status=1
else
    echo "corrupted vectors: failed as they must"
fi
exit $status
