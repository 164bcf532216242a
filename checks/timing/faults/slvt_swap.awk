# every LVT logic cell of a netlist becomes its SLVT twin, flops, clock gates and ties stay
/^ *[A-Za-z0-9]+_ASAP7_75t_L / && $1 !~ /^(SDF|DFF|DHL|DLL|ICG|TIE)/ {
  sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ")
}
{ print }
