8e8b9cb5c957ca83db18bf7f62376ffc04cd21bc8cb1c6174ec782948ae7bb34  final.def of run 042, the release 1.2 build of commit 3353d2b
