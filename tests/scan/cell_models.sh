#!/bin/bash
# Run-time copy of the ASAP7 cell models, in all three threshold flavours
# usage: tests/scan/cell_models.sh icarus|shift OUTPUT.v
set -euo pipefail

simulator=$1
output=$2
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
for source in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v "$cells"/asap7sc7p5t_SEQ_RVT_*.v "$cells"/empty.v; do
  if [[ ! -f $source ]]; then
    echo "cell_models.sh: missing $source" >&2
    exit 1
  fi
done
mkdir -p "$(dirname "$output")"
models=$output.rvt
: > "$models"

case $simulator in
  icarus)
    # The kit's models as they are, but flop outputs get 10 ps. With zero delay, a flop whose
    # clock passes through more buffers and clock gates would see its neighbour's new value in the
    # same time step and shift two places.
    cat "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v >> "$models"
    sed -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' "$cells"/asap7sc7p5t_SEQ_RVT_*.v >> "$models"
    ;;
  shift)
    # Verilator reads no UDP, so the kit's flops, latches and clock gates are replaced by
    # models of their function, for scan shift alone. Combinational cells stay the kit's.
    for source in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v; do
      awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$source" >> "$models"
    done
    for cell in DFFHQNx1 DFFHQNx2 DFFHQNx3; do
      printf 'module %s_ASAP7_75t_R (output reg QN, input D, CLK);\n  always @(posedge CLK) QN <= ~D;\nendmodule\n' \
        $cell >> "$models"
    done
    for cell in DFFLQNx1 DFFLQNx2 DFFLQNx3; do
      printf 'module %s_ASAP7_75t_R (output reg QN, input D, CLK);\n  always @(negedge CLK) QN <= ~D;\nendmodule\n' \
        $cell >> "$models"
    done
    printf 'module DFFHQx4_ASAP7_75t_R (output reg Q, input D, CLK);\n  always @(posedge CLK) Q <= D;\nendmodule\n' >> "$models"
    printf 'module DFFLQx4_ASAP7_75t_R (output reg Q, input D, CLK);\n  always @(negedge CLK) Q <= D;\nendmodule\n' >> "$models"
    # A scan flop whose SE is low takes a constant in place of D. Shift never selects D, and
    # without it the whole functional logic drops out of the build.
    for cell in SDFHx1 SDFHx2 SDFHx3 SDFHx4; do
      printf 'module %s_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);\n  always @(posedge CLK) QN <= SE ? ~SI : 1'"'"'b1;\nendmodule\n' \
        $cell >> "$models"
    done
    for cell in SDFLx1 SDFLx2 SDFLx3 SDFLx4; do
      printf 'module %s_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);\n  always @(negedge CLK) QN <= SE ? ~SI : 1'"'"'b1;\nendmodule\n' \
        $cell >> "$models"
    done
    for cell in DHLx1 DHLx2 DHLx3; do
      printf 'module %s_ASAP7_75t_R (output reg Q, input D, CLK);\n  always_latch if (CLK) Q = D;\nendmodule\n' \
        $cell >> "$models"
    done
    for cell in DLLx1 DLLx2 DLLx3; do
      printf 'module %s_ASAP7_75t_R (output reg Q, input D, CLK);\n  always_latch if (!CLK) Q = D;\nendmodule\n' \
        $cell >> "$models"
    done
    for cell in ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4DC ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC; do
      printf 'module %s_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);\n  reg open;\n  always_latch if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;\nendmodule\n' \
        $cell >> "$models"
    done
    # Reset holds QN high (Q low), set holds it low; with both, QN is low as in the kit's model.
    cat >> "$models" <<'MODEL'
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule
MODEL
    ;;
  *)
    echo "cell_models.sh: unknown simulator $simulator" >&2
    exit 2
    ;;
esac
cat "$cells"/empty.v >> "$models"

: > "$output.tmp"
for flavour in R L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$models" >> "$output.tmp"
done
rm "$models"
mv "$output.tmp" "$output"
