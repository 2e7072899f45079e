# ============================================================================
# cell_models.sh  Cell models of the kit's libraries for the netlist benches
# ============================================================================
# Sourced by scan_shift.sh and mbist_netlist.sh, which define fail().
#
# Cells are modelled from the functions in the kit's TT liberty (LVT, RVT
# and SLVT), without timing, which neither the shift nor MBIST needs. Clock
# gates are described by a state table that the liberty reader skips, so
# each gate named in the netlists takes the hand-written model.

# Sets `libraries` to the liberty files and fails if one is missing
cell_libraries() {
    local lib_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
    local vt group file
    libraries=()
    for vt in LVT RVT SLVT; do
        for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                     OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib \
                     SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
            libraries+=("$lib_dir/asap7sc7p5t_$group")
        done
    done
    for file in "${libraries[@]}"; do
        [ -f "$file" ] || fail "cell library $file not found"
    done
}

# cell_models WORK NETLIST...: writes WORK/cells.v and a clock gate model
# for each gate in the netlists, and sets `models` to them, the fault
# package and the SRAM models
cell_models() {
    local work=$1
    shift
    local read_commands="" file gate
    for file in "${libraries[@]}"; do
        read_commands+="read_liberty -ignore_miss_func $file; "
    done
    yosys -q -p "$read_commands opt_clean; write_verilog -noattr $work/cells.v" >"$work/cells.log" 2>&1 \
        || fail "cell models not written (log $work/cells.log)"

    for gate in $(grep -ohE '^\s*ICG\w+' "$@" | sort -u); do
        sed "s/\bICGx1_ASAP7_75t_R\b/$gate/" tb/scan/ICGx1_ASAP7_75t_R.sv >"$work/$gate.sv"
    done

    models=("$work/cells.v")
    for file in "$work"/ICG*.sv; do
        [ -f "$file" ] && models+=("$file")
    done
    models+=(tb/sic_fault_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv)
}
