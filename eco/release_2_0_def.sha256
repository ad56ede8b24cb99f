298c322f5672e67bbeb96d7ce81f9765521c25ed67213d1082b9d410e7aec680  final.def of run 049, the release 2.0 build of commit e4c60e3
