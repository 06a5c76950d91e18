# Failing case of the top bench's reset_skew run: the capsule and storage
# completion slices are released by the core synchronizer's copy
# (stream_reset_n) while their ports are opened by the ports' own copies.
s/\.reset_n     (west_stream_reset_n\[k\])/.reset_n     (stream_reset_n)/
s/\.reset_n     (east_stream_reset_n\[k\])/.reset_n     (stream_reset_n)/
