12c8b7d5b6a53e419421bd73a773e5016d85b0eaddfbb9be2122468365d3cd6a  final.def of run 040, the release 1.1 build of commit 91b1742
