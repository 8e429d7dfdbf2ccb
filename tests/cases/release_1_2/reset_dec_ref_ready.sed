# Ask for a live ref_ transfer at the decoder reset of reset_dec, which its paced vector DMA never offers with ref_tready high there
s/^    case.reset(DEC, trigger, 10, side_ready=True)$/    case.reset(DEC, trigger, 10, side_ready=True, ref_ready=True)/
