#!/usr/bin/env bash
# ============================================================================
# holdoff_mutant_proof.sh  Equivalence proof of the hold-off mutant (top 101)
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Usage: scripts/holdoff_mutant_proof.sh
# The mutant inverts bit 1 of 'holdoff - 2'd1' in sic_dist, so that the
# hold-off count runs 3, 0 where the original runs 3, 2, 1, 0. The proof puts
# the mutant's count beside the original's in a copy of sic_dist, joins it to
# sic_seq as the top joins them, leaves every other input free, and proves by
# k-induction that the ready decision of the two counts is equal in every
# cycle after a reset. The count reaches nothing else, so the mutant changes
# no port or register. VARIANT=broken instead clears the mutant's count at a
# first beat, which is not equivalent, and must fail. WORK_DIR may be set.

work="${WORK_DIR:-build/holdoff_mutant_proof}"
variant="${VARIANT:-release}"
dist=rtl/sic_dist.sv
seq=rtl/sic_seq.sv
pkg=rtl/sic_pkg.sv
mkdir -p "$work"

fail() {
    echo "FAIL: $*"
    exit 1
}

command -v yosys >/dev/null || fail "yosys not found"
command -v sby >/dev/null || fail "sby not found"
command -v yices-smt2 >/dev/null || fail "yices-smt2 not found"
for file in "$dist" "$seq" "$pkg"; do
    [ -f "$file" ] || fail "$file not found"
done

# ----------------------------------------------------------------------------
# Uses of the count
# ----------------------------------------------------------------------------

# The proof holds only while the count reaches the rest of the module through
# admit_now, and admit_now reaches it through ready_next alone, so any other
# use fails the check.
others=$(grep -nw holdoff "$dist" | grep -v -e ':[[:space:]]*//' -e ':  logic \[1:0\]    holdoff;$' \
         -e 'holdoff <= ' -e 'else if (holdoff != 2'"'"'d0)$' -e ':  assign admit_now = ')
[ -z "$others" ] || fail "holdoff has other uses: $others"
others=$(grep -nw admit_now "$dist" | grep -v -e ':[[:space:]]*//' -e 'logic .*admit_now' -e ':  assign admit_now = ' \
         -e 'ready_next = enable & ')
[ -z "$others" ] || fail "admit_now has other uses: $others"
grep -q '^        holdoff <= holdoff - 2'"'"'d1;$' "$dist" || fail "the count's decrement is not found"
grep -q '^  assign admit_now = admit_ok & (holdoff == 2'"'"'d0) & ~first;$' "$dist" || fail "admit_now is not found"
ready_block=$(sed -n '/^  always_comb begin$/,/^  end$/p' "$dist" | sed -n '/case (mode_next)/,/endcase/p')
[ "$(printf '%s\n' "$ready_block" | grep -c 'ready_next = ')" -eq 3 ] || fail "the ready decision is not found"

case "$variant" in
    release) load="HOLDOFF" ;;
    broken) load="2'd0" ;;
    *) fail "unknown VARIANT $variant" ;;
esac

# ----------------------------------------------------------------------------
# Mutant count beside the original
# ----------------------------------------------------------------------------

shadow="$work/sic_dist_shadow.sv"
[ "$(tail -1 "$dist")" = "endmodule" ] || fail "$dist does not end with endmodule"
{
    sed -e 's/^module sic_dist (/module sic_dist_shadow (/' -e '$d' "$dist"
    cat <<EOF

  // ==========================================================================
  // Mutant hold-off count
  // ==========================================================================

  logic [1:0] holdoff_mutant;
  logic       admit_now_mutant;
  logic       ready_next_mutant;
  logic       shadow_first = 1'b1;
  logic       shadow_live = 1'b0;

  always_ff @(posedge clk) begin
    shadow_first <= 1'b0;
    if (!rst_n)
      shadow_live <= 1'b1;
    if (!rst_n)
      holdoff_mutant <= 2'd0;
    else if (first)
      holdoff_mutant <= $load;
    else if (holdoff_mutant != 2'd0)
      holdoff_mutant <= (holdoff_mutant - 2'd1) ^ 2'b10;
  end

  assign admit_now_mutant = admit_ok & (holdoff_mutant == 2'd0) & ~first;

$(printf '%s\n' "$ready_block" | sed -e 's/admit_now/admit_now_mutant/g' -e 's/ready_next =/ready_next_mutant =/' \
    | sed -e '1i\  always_comb begin' -e '$a\  end')

  // From the first reset on, the two ready decisions are equal, and the
  // mutant's count is the original's or 0 where the original's is 1 or 2.
  always_comb begin
    if (shadow_first)
      shadow_start_state: assume (holdoff_mutant == holdoff);
    if (shadow_live && rst_n) begin
      shadow_ready: assert (ready_next_mutant == ready_next);
      shadow_pair: assert (holdoff_mutant == holdoff || (holdoff_mutant == 2'd0 && (holdoff == 2'd1 || holdoff == 2'd2)));
    end
  end

endmodule
EOF
} > "$shadow"

# sic_dist and sic_seq joined as in muntjac_sic, every other input free
ports=$(sed -n '/^module sic_seq (/,/^);/p' "$seq" | grep -E '^\s*(input|output)' | sed -E 's/.*[[:space:]]([a-z_0-9]+),?$/\1/')
[ -n "$ports" ] || fail "no ports of sic_seq found"
connections=""
for port in $ports; do
    connections+="    .$port($port),"$'\n'
done
cat > "$work/holdoff_proof.sv" <<EOF
module holdoff_proof (
  input logic clk, rst_n,
  input logic cfg_valid, input logic [36:0] cfg_data,
  input logic flush_req, mbist_busy, mbist_run_end,
  input logic smp_valid, input logic [191:0] smp_data, input logic smp_last, smp_slot,
  input logic set_arriving, set_full, set_held, copy_done, symbol_full,
  input logic [3:0] seq_credit, seq_done, seq_idle
);
  logic enable, flush, hold, admit_ok, next_bank, slot_block, admit_valid, admit_slot, admit_bank, sample_error;
  logic [6:0] load_num_rb;
  logic cfg_request, flush_done, copy_start, copy_bank, symbol_push;
  logic [2:0] status;
  logic [6:0] symbol_num_rb;
  logic seq_valid, seq_bank, seq_first, seq_last, seq_out_en, seq_clear, seq_wh_bank, seq_flush;
  logic [3:0][4:0] seq_num_rb;
  logic [1:0] seq_qam;
  logic [7:0] seq_step;

  sic_dist_shadow u_dist (
    .clk(clk), .rst_n(rst_n), .smp_valid(smp_valid), .smp_ready(), .smp_data(smp_data), .smp_last(smp_last),
    .smp_slot(smp_slot), .enable(enable), .flush(flush), .admit_ok(admit_ok), .slot_block(slot_block),
    .set_arriving(set_arriving), .next_bank(next_bank), .load_num_rb(load_num_rb), .admit_valid(admit_valid),
    .admit_slot(admit_slot), .admit_bank(admit_bank), .sample_error(sample_error),
    .ld_valid(), .ld_bank(), .ld_addr(), .ld_data(), .ld_start(), .ld_close());

  sic_seq u_seq (
${connections%,$'\n'}
  );
endmodule
EOF

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# k-induction; the modules' own assertions are removed, because they rely on
# the rest of the top.
cat > "$work/holdoff.sby" <<EOF
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang --top holdoff_proof sic_pkg.sv sic_dist_shadow.sv sic_seq.sv holdoff_proof.sv
chformal -remove t:\$check c:*shadow_* %d
prep -top holdoff_proof

[files]
$(realpath "$pkg")
$(realpath "$shadow")
$(realpath "$seq")
$(realpath "$work/holdoff_proof.sv")
EOF
# The kept checks must be the three of the shadow (one assumption, two
# assertions), or the proof would be empty
pkg_path=$(realpath "$pkg")
seq_path=$(realpath "$seq")
( cd "$work" && yosys -q -p "read_slang --top holdoff_proof $pkg_path sic_dist_shadow.sv $seq_path holdoff_proof.sv; \
    chformal -remove t:\$check c:*shadow_* %d; prep -top holdoff_proof; select -assert-count 3 t:\$check" ) \
    > "$work/checks.log" 2>&1 || fail "the shadow's three checks are not in the model (see $work/checks.log)"

rm -rf "$work/holdoff"
timeout 900 sby -f -d "$work/holdoff" "$work/holdoff.sby" > "$work/sby.log" 2>&1
status=$?
summary=$(grep -E 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$work/sby.log" | tail -1 | sed 's/.*DONE/DONE/')
echo "holdoff_mutant_proof: variant $variant: ${summary:-no verdict}"
[ "$status" -eq 0 ] && printf '%s\n' "$summary" | grep -q 'DONE (PASS' || fail "no proof of equivalence, see $work/sby.log"
echo "PASS: the $variant mutant of the hold-off count changes no ready decision of sic_dist"
