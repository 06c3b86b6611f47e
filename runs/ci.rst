CI runs
=======

Each CI run here is ``.ci/run`` in a clean clone of the commit named, with an
empty HOME, at low priority beside whatever else the machine was running. The
aim is 20 minutes; the time has not been measured on an idle machine.

A clean run of commit 985c0cd (ci-17) passed in 27 minutes, against an aim
of 20 (missed); the setup repair at the end of placement added about 8
minutes (ci-13, before it, took 15). Its placement gave the same slack as
place-11f (-2.72 ps, TNS -0.02 ns). Later clean runs, each at low priority
beside a router or a repair: 52d3751 (ci-18) in 33 minutes, a8e909f (ci-19)
in 26, b422a3d (ci-20) in 24 min 34 s, where synthesis waited 2.5 minutes
for the model and unit benches and the four floorplan failure cases ran one
after another for 3.2 minutes after placement. Commit 42fa960 starts the
placement chain first and runs the cases side by side (54 s); its clean run
(ci-21), beside the first round of a detailed route, took 25 min 31 s, with
placement at 14.5 minutes and the early sign-off (3.4 minutes) the last job.
A clean run of b85fe0d (ci-22), beside a sign-off run at six jobs, passed in
20 min 40 s, and one of 0ae71eb (ci-23), beside the end of that sign-off run
and a routing probe, in 19 min 41 s, within the aim of 20 minutes. Clean
runs of ce47966 (ci-24) and eed72d3 (ci-25), each beside a detailed route at
12 threads, passed in 20 min 50 s and 30 min 43 s; ci-25 shared the cores
with the route's first rounds for its whole length. Clean runs of acf7fff
(ci-26), beside the mend's incremental route at 12 threads, and of ed2f694
(ci-27), beside a sign-off run at 14 jobs and the own checks, passed in 22
min 13 s and 22 min 42 s; a clean run of a5f3cc9 (ci-28), beside the end of
that sign-off run, in 19 min 44 s. Clean runs of d15415d (ci-29), beside the
ECO revision's detailed route at 12 threads, and of f15d3a4 (ci-30), beside
its sign-off run at 14 jobs, passed in 21 min 10 s and 22 min 12 s, and one
of 1c5714c (ci-31), beside eco4's sign-off run at 14 jobs, in 20 min 36 s,
and one of 3850302 (ci-32), with only short probes beside it, in 20 min 58
s. A clean run of 07be68a (ci-33), beside the rebuild's detailed route at 12
threads in a second checkout, passed in 27 min 15 s, over the aim. A clean
run of 840b6fe (ci-35), beside the first rounds of rebuild-2's detailed
route at 12 threads, passed in 44 min 47 s, over the aim. A clean run of
d5d7142 (ci-36), beside rebuild-3's placement, clock tree and global route
at 6 and 12 threads, passed in 23 min 52 s, over the aim, and one of ef6a698
(ci-37), beside rebuild-3's fix route at 12 threads, in 26 min 35 s. Clean
runs of 2e37727 (ci-38), beside the mend's route at 12 threads, and of
77fb60c (ci-39) and f1e6ced (ci-40), each beside close1's sign-off run at 14
jobs, passed in 27 min 42 s, 23 min 43 s and 21 min 7 s, over the aim. A
clean run of f20d1f7 (ci-41), beside the last hour of hold1's sign-off run,
passed in 23 min 19 s, and one of f19dd27 (ci-42), beside the ECO's third-
round repair and route at 2 and 12 threads, in 28 min 15 s, both over the
aim.

A clean run of 2305a8d (ci-43), beside eco6's sign-off run at 12 jobs,
passed in 30 min 22 s, and one of ff0abe0 (ci-44), beside rebuild-4's
synthesis and placement at 6 threads, in 32 min 26 s, and one of abfa509
(ci-45), beside rebuild-4's post-route repair and the first rounds of its
detailed route at 12 threads, in 43 min 57 s, all three over the aim.
