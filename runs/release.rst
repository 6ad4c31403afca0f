Release 1.0 from a clean clone
==============================

The release is run from a clean clone of the release commit with an empty build folder, in this order:
``make signoff`` (the layout from synthesis to GDS, the project's own checks and the whole sign-off run),
``signoff run signoff/bia_slice.toml --release`` (the release bars, with nothing pending), and
``make handoff`` (every hand-off view and its checks). No run of this sequence has been recorded yet.
The whole sign-off run SO-3 (runs/reclose.rst) is not a release run, because it ran without
``--release`` and not from a clean clone.
