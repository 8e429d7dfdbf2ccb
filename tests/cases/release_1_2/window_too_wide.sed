# Ask for more beats inside a reset window than its three edges can take: three more reference beats after the core
# reset's header, and six fillers ahead of the picture start in the decoder reset's window
s/case.reset(CORE, trigger, 0, ref_beat=header - lead, delay=lead)$/case.reset(CORE, trigger, 0, ref_beat=header - lead, delay=lead + 3)/
s/^    for lead in (0, 2):$/    for lead in (0, 6):/
