b6bcd38d42e8e5052af12a19c7b6c5718432a565f0ce67cb4f99467b83905fc5  final DEF of layout run r27, release 2.1
