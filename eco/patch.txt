# Gate-level patch of release 1.3's routed partition, for release 1.4
# Each line connects one pin of an existing cell to a net. Nets named eco_* are new.
# Every net that the patch touches is routed on Metal1 to Metal3 alone in release 1.3,
# since the ECO routes its nets again there: _08029_, _10952_, net13350, _00638_ and
# _00542_, which serve as well, each have a Metal4 segment and are left alone.

# The writer counts a word toward closing its bank only with a beat
# _08029_ (or2 _19005_ of _08028_ and _00542_) is the select of count_after, low
# while the writer writes: count_after = written + 1 where it is low, written where it
# is high. _00499_ is a nand2 of slot 0's valid and a term that is high whenever the
# writer writes, so with a write it is low exactly when slot 0 holds a beat, and the
# write strobe _08030_ is nor2(_00499_, _08029_). A spare OR gate adds _00499_
# to the select's first input, so the select is high in every cycle without a beat
# and count_after follows write_valid. The strobe is unchanged, since _00499_ already
# gates it, and the written register loads only with a beat, when both selects agree.
spare8_or2_1     A    _08028_
spare8_or2_1     B    _00499_
spare8_or2_1     X    eco_count_select
_19005_          A    eco_count_select

# ID 0x0DCB1002: bit 0 of the ring node's read data at address 0x00 falls
# _11655_ (a221oi) gives the inverted read data of bit 0 at a capture. Its C1 input
# took _00678_, the decode of address 0x00, for the ID's bit 0. It moves to
# net14282, a copy of the capture's low-active strobe: it is low at every capture, so
# the term drops out there, and high elsewhere, where the o21ai _11660_ that follows
# takes the hold or shift path on the same strobe.
_11655_          C1   net14282

# ID 0x0DCB1002: bit 1 rises, two spare cells of cluster 7, beside the node's decode
# _00691_ is the next value of read_hold[1]. At a capture (net14282 low) a spare mux
# gives it ORed with _00678_, the decode of address 0x00, and elsewhere unchanged.
spare7_or2_1     A    _00691_
spare7_or2_1     B    _00678_
spare7_or2_1     X    eco_read_id1_capture
spare7_mux2_1    A0   eco_read_id1_capture
spare7_mux2_1    A1   _00691_
spare7_mux2_1    S    net14282
spare7_mux2_1    X    eco_read_id1
\u_ring.u_port.read_hold[1]$_DFFE_PN0P_ D eco_read_id1
