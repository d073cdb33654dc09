# fill of each threshold voltage, widest first, so that every gap continues its neighbours' implant
# The decap cells carry M1 shapes, so the rows are filled ahead of detailed routing, which then
# routes around them. With the two narrow plain fillers alone, after routing, A0 of run r22 held
# 1.88 million fill instances of its 2.13 million, which sign-off could not load for A0 and B0 at once.
set fill_masters [concat {*}[lmap vt {R L SL} {
  lmap size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {format %s_ASAP7_75t_%s $size $vt}
}]]
