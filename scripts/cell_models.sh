#!/usr/bin/env bash
# =============================================================================
# cell_models.sh: kit cell models for every threshold voltage
# =============================================================================

set -euo pipefail

out_dir=$1
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out_dir"

# Copies per threshold voltage
# The kit ships RVT models only. The other two get the same models under
# their own names. The kit's clock gates are left out in favour of the
# project's model, which opens the gate on SE as the cell does.
for vt in R L SL; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        source_file=$(ls "$models"/asap7sc7p5t_${group}_RVT_TT_*.v)
        awk -v vt="$vt" '
            /^module ICG/           { skip = 1 }
            skip && /^endmodule/    { skip = 0; next }
            skip                    { next }
            $1 == "module"          { sub(/_ASAP7_75t_R /, "_ASAP7_75t_" vt " ") }
                                    { print }
        ' "$source_file" > "$out_dir/${group}_${vt}.v"
    done
    sed "s/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_$vt/" tb/models/ICGx1_ASAP7_75t_R.v > "$out_dir/ICG_${vt}.v"
done

# Physical cells, written without pins
for vt in R L SL; do
    for cell in TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
        printf 'module %s_ASAP7_75t_%s;\nendmodule\n' "$cell" "$vt"
    done
done > "$out_dir/physical.v"

ls "$out_dir"/*.v > "$out_dir/cells.f"
