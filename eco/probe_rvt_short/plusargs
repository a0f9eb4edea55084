# No runs of its own: a probe is never signed off.
