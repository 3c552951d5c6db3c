# every third logic cell of the LVT and RVT flavours turned into its SLVT twin, flops, latches and clock gates left as they are
/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && $1 == "-" && $3 ~ /_ASAP7_75t_[LR]$/ && $3 !~ /^(TAPCELL|FILLER|DECAP|DFF|SDF|DHL|DLL|ICG)/ && ++logic % 3 == 0 {
  sub(/_ASAP7_75t_[LR]$/, "_ASAP7_75t_SL", $3); $0 = "    " $0
}
{ print }
