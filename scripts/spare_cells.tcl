# SPARE GROUP
# Function, master and the tie level of each input pin. The flop is a scan
# flop, so that a change which wires it in can also put it on a chain. Its
# clock is tied low, so it is never clocked before that.
set ::spare_prefix spare_
set ::spare_group {
    inv_0  INVx1_ASAP7_75t_R    {A low}
    inv_1  INVx1_ASAP7_75t_R    {A high}
    nand2  NAND2x1_ASAP7_75t_R  {A high B high}
    nor2   NOR2x1_ASAP7_75t_R   {A low B low}
    aoi21  AOI21x1_ASAP7_75t_R  {A1 high A2 high B low}
    oai21  OAI21x1_ASAP7_75t_R  {A1 low A2 low B high}
    xor2   XOR2x1_ASAP7_75t_R   {A low B low}
    buf    BUFx2_ASAP7_75t_R    {A low}
    flop   SDFHx1_ASAP7_75t_R   {CLK low D low SE low SI low}
}
