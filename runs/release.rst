Release 1.0 from a clean clone
==============================

The release is run from a clean clone of the release commit with an empty build folder, in this order:
``make signoff`` (the layout from synthesis to GDS, the project's own checks and the whole sign-off run),
``signoff run signoff/bia_slice.toml --release`` (the release bars, with nothing pending), and
``make handoff`` (every hand-off view and its checks). The result of each is recorded below, with its
time on this machine.
