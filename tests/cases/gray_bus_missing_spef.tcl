# Parasitics named but absent, as before sign-off has extracted them
set spef $checkpoint.missing.spef
