#!/bin/sh
# Credit message tests: bit-level framing search, receiver and sender testbenches
set -u
cd "$(dirname "$0")/../.."

RUN="python3 tests/sim/run_tb.py"
LIB="tests/sim/tb_pkg.sv rtl/lib/crc_pkg.sv rtl/lib/sync_bits.sv tests/sim/reset_assertions.sv"
TB_DIR=${TB_DIR:-build/tb}
MUTANT=$TB_DIR/credit_nohunt
failed=""

python3 tests/unit/credit_framing.py || failed="$failed framing"

$RUN --name credit_framing --top tb_credit_framing --plusargs "+contents=64" \
  $LIB rtl/link/credit_receiver.sv tests/unit/tb_credit_framing.sv || failed="$failed receiver"
for seed in 2 3; do
  $RUN --name credit_framing --run-only --label credit_framing_$seed --plusargs "+seed=$seed +contents=64" \
    || failed="$failed receiver_$seed"
done

$RUN --name credit_sender --top tb_credit_sender \
  $LIB rtl/link/credit_sender.sv rtl/link/credit_receiver.sv tests/unit/tb_credit_sender.sv \
  || failed="$failed sender"

# A receiver that takes the first falling edge and then expects every message
# to follow straight on, without hunting, must fail the lock check.
mkdir -p $MUTANT
python3 - rtl/link/credit_receiver.sv $MUTANT/credit_receiver.sv <<'EOF' || failed="$failed mutant_source"
import sys
text = open(sys.argv[1]).read()
changes = [
    ("        if (bit_value) begin\n          state <= HUNT;\n          armed <= 1'b1;\n",
     "        if (1'b0) begin\n          state <= HUNT;\n          armed <= 1'b1;\n"),
    ("          state         <= HUNT;\n          armed         <= 1'b0;\n",
     "          state         <= SYNC;\n          bit_index     <= '0;\n"),
    ("          state         <= HUNT;\n          armed         <= 1'b1;\n",
     "          state         <= SYNC;\n          bit_index     <= '0;\n"),
]
for old, new in changes:
    if text.count(old) != 1:
        sys.exit(f"mutant: pattern not found once: {old!r}")
    text = text.replace(old, new)
open(sys.argv[2], "w").write(text)
EOF
if $RUN --name credit_nohunt --top tb_credit_framing --build-only \
     $LIB $MUTANT/credit_receiver.sv tests/unit/tb_credit_framing.sv >/dev/null; then
  if $RUN --name credit_nohunt --run-only --plusargs "+contents=4"; then
    failed="$failed mutant_passed"
  elif ! grep -q "no message within two messages" $TB_DIR/logs/credit_nohunt.log; then
    failed="$failed mutant_other_failure"
  else
    echo "credit_nohunt: failed as it must"
  fi
else
  failed="$failed mutant_build"
fi

count=$(echo $failed | wc -w)
echo "credit: $((6 - count)) passed, $count failed${failed:+ (}${failed# }${failed:+)}"
test -z "$failed"
