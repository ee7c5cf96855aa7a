# SHA-256 of the release 1.3 final DEFs, the bases of the release 1.4 change.
# Taken from the fresh-clone build of run r85 (commit 42f4312) and equal in
# the release runs' clone of commit ec6b3e2. The GDS is not listed, because
# its writer stamps the time into it.
6a71273bf1c617c864c250456865fcbf7116bba5ee9c545fd7cfa2118a64bd42  build/flow/final/sorsogon_acq.def
d6d6c0c79a146d42a02cfa13e5492191cccd86c191387885f35a5bd70e7e2797  build/flow/eco/final/sorsogon_acq.def
309153fa2479faa0a1e38fc47525992cdae1729bab97698a926d64504168c8f6  build/dual/flow/final/sorsogon_acq.def
3c45879d157ca8df4348637673b10458708cd79cc8c5ecbe37f87eb9c37b015d  build/dual/flow/eco/final/sorsogon_acq.def
