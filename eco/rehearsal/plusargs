# The bench already has its limit of twelve runs, so the FFT parity steps run
# at the end of +test=core_reset, and +test=fft_parity runs them alone.
