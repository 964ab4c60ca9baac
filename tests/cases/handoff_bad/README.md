# SPEFs cut short for the hand-off

Written by hand for `make handoff-bad`: one SPEF for each of sign-off's
extraction corners, each ending inside its first net. The top's Liberty
session must stop on the slow one, and the hand-off must fail without
replacing its folder.
