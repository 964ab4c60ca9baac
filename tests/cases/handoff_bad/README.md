# SPEFs cut short for the hand-off

`write_spefs.sh FOLDER` writes, for `make handoff-bad`, one SPEF for each of
sign-off's extraction corners, each ending inside its first net. The top's
Liberty session must stop on the slow one, and the hand-off must fail
without replacing its folder. The SPEFs are written at run time, so none is
kept in the repository.
