# sha256 of each released chip's final database (build/flow/6_final.odb), one release a line:
# SHA256 RELEASE RUN COMMIT, the run and commit that first built it. Read by eco/start_base.py,
# which says in the ECO's first stage log and in make signoff's summary whether the ECO started
# from one of them.
e0771585d90806ac20e76a0f0a142272e342170114361dba79a0d544f20936fe 1.0.1 G7 811c61c
9a38ccdc177f9692922dc501f86d3e638f4ea198a2ae08c3782ff962c7b942aa 1.0.2 D1 beeaf49
68c65ecf2a54988b5fc55caedd71d35029c1701cbbd28074bb8d8dcd0d309c75 1.0.3 D4 f58967f
7254adf7a435100d9196883b57284ab882f03f36722d61d6b6ce47adb7bac44b 1.0.4 E10 2532741
